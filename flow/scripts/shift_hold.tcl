# Shift hold estimate

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(OBS_SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Free scan_en in this session
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would
# leave every gated register out. With scan_en free the gates pass the clock.
unset_case_analysis [get_ports scan_en]

# Keep only the scan hops
# The functional estimate counts the SRAM inputs and the data pins, so those are left out here.
set_false_path -hold -to [get_pins -hierarchical {*/D */SE */ENA}]
set_false_path -hold -to [all_outputs]
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_names [$inst getName]
  }
}
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells $sram_names] -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
set_false_path -hold -to $sram_inputs

# Repair hold on the scan hops, on this session's copy only
# The hops are repaired with ideal clocks first, then with 30 ps of skew on every hop, the skew of a
# stock tree across its flops. The two counts bound the estimate until the tree is built.
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0
set ideal_hold [expr {[llength [$block getInsts]] - $before}]
repair_timing -hold -hold_margin 30
set skewed_hold [expr {[llength [$block getInsts]] - $before}]

# Add the figures to the placement summary
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt]
set text [read $summary]
close $summary
regexp {placed instances with func hold buffers\s+(\d+)} $text -> with_func
append text [format "hold buffers, shift     %6d to %d (estimate, ideal clocks to 30 ps skew)\n" $ideal_hold $skewed_hold]
append text [format "placed instances with hold buffers %6d to %d (estimate)\n" \
  [expr {$with_func + $ideal_hold}] [expr {$with_func + $skewed_hold}]]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts -nonewline $summary $text
close $summary
puts $text
