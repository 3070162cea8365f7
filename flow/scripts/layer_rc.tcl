# Layer parasitics

# Read the platform values for M1 to M7
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 their resistance
# The platform leaves M8 and M9 without resistance, which stops the flow's IR analysis (PSM-0021).
# The values are those of the extraction rules, in ohm per um at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
