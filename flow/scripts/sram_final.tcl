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
