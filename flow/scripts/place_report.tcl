# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Count instances
set placed 0
set taps 0
set macros 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr placed
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set slvt_pct [expr {100.0 * $slvt / $placed}]
puts $summary [format "placed instances       %6d (cells, taps and SRAMs left out: %d, %d)" $placed $taps $macros]
puts $summary [format "cell area              %8.1f um2" $cell_area]
puts $summary [format "SLVT cells             %6.1f %% (limit %s %%)" $slvt_pct $::env(OBS_SLVT_MAX_PCT)]

# Setup at the slow corner, hold at the fast corner
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
puts $summary [format "setup WNS, slow         %8.1f ps" $setup_wns]
puts $summary [format "setup TNS, slow         %8.1f ps" $setup_tns]
puts $summary [format "hold WNS, fast, ideal   %8.1f ps" $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_tns
report_worst_slack -max
report_worst_slack -min

# Estimate congestion by global routing
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose

# Estimate hold buffers in functional mode
# Hold repair with ideal clocks, on this session's copy only, stands for the SRAM inputs and other short paths.
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0
set func_hold [expr {[llength [$block getInsts]] - $before}]
puts $summary [format "hold buffers, func      %6d (estimate, ideal clocks)" $func_hold]
puts $summary [format "placed instances with func hold buffers %6d" [expr {$placed + $func_hold}]]
close $summary

# Print the summary
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt]
puts [read $summary]
close $summary
if {$slvt_pct > $::env(OBS_SLVT_MAX_PCT)} {
  error "SLVT cells make up [format %.1f $slvt_pct]% of the design"
}
