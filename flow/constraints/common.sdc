# Obs analyzer constraints shared by both modes

# Block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Resets
# rst_n and ring_rst_n are asynchronous and feed only two-flop reset synchronizers,
# so the wire from each pin is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A synchronizer may sample the reset pin at any time, so a hold check on it has no meaning.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Each crossing is a toggle handshake with held data behind u_sync* synchronizers. One core period
# bounds the crossing, so the data settles before the toggle leaves the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring registers that the core reads after a toggle get the same one-period bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held core data does not change near a ring clock edge, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Held ring data does not change near a core clock edge, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
