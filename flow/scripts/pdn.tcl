# Obs analyzer power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7

# Mesh
# Run M8 at half the M9 pitch, so that a strap crosses the middle of the working SRAM
# and feeds its M7 straps there.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4

# Vias
# V6 cuts must stand 45 nm apart, which pdngen's default arrays miss, and V8 cuts need a
# wider pitch than pdngen's default for the GDS to pass.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAM supply pins are M4 stripes across the macro, reached from the M5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {3.0 3.0 3.0 3.0} -cells {fakeram_256x128}
add_pdn_connect -grid sram -layers {M4 M5}

# Working SRAM grid
# The 128x64 SRAM draws half the power of a 256x128 on a quarter of its area, more than the thin M6
# straps can carry sideways from M7 straps 21.6 um apart. Give it its own M7 straps at 5.4 um, which
# replace the core M7 over the macro and its halo.
define_pdn_grid -name sram_small -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {3.0 3.0 3.0 3.0} -cells {fakeram7_128x64}
add_pdn_stripe -grid sram_small -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_small -layers {M7 M8}
