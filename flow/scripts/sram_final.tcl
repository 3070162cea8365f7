# SRAM report on the final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(OBS_FLOW_SCRIPTS)/sram_report.tcl
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of the slow and fast corners
read_spef -corner slow $::env(OBS_SIGNOFF_DIR)/parasitics/SS.spef
read_spef -corner fast $::env(OBS_SIGNOFF_DIR)/parasitics/FF.spef

close [open $::env(REPORTS_DIR)/6_sram.txt w]
report_sram_timing $::env(REPORTS_DIR)/6_sram.txt "sign-off extraction of the final database"

# Count the pins within one slew margin of the limit
# Repair aims 10% inside the Liberty's 320 ps, so a pin over 288 ps is one margin step from a miss.
set_max_transition 288 [current_design]
set report [open $::env(REPORTS_DIR)/6_sram.txt a]
puts $report "\npins over 288 ps of slew (10% inside the 320 ps limit): [sta::max_slew_violation_count]"
close $report
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_slew_margin.txt
