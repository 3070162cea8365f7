# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_REPAIR_INPUT).odb $::env(OBS_REPAIR_INPUT).sdc
source $::env(OBS_FLOW_SCRIPTS)/sram_report.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/5_4_repair.txt
close [open $summary_file w]

# Extract the routed wires as sign-off does
# Sign-off gives the cut layers the platform's via resistances, in ohms a cut, before extraction.
# One set of rules serves both corners.
proc extract_and_read {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Record slack, slew and capacitance
proc report_repair {file step} {
  set report [open $file a]
  foreach corner {slow fast} {
    puts $report [format "%-7s %-5s setup WNS %8.1f  TNS %9.1f  hold WNS %8.1f  TNS %9.1f" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $report [format "%-7s max slew violations %d, max capacitance violations %d" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}

extract_and_read $::env(RESULTS_DIR)/5_4_repair_before.spef
report_repair $summary_file before
report_sram_timing $summary_file "routing, before repair"

# Note each cell's place and master
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set cells_before [llength [$block getInsts]]

# Repair slew, capacitance and timing on the extracted wires
# New and changed nets have no wire estimate here, so the margins cover their wires and the new route.
# A large net's slew rests on its detailed wires, which the placement estimate undercounts by up to
# 3.75 times, so only this step can see it, and its margin covers the new route.
repair_design -verbose -slew_margin $::env(OBS_REPAIR_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -verbose -setup_margin $::env(OBS_REPAIR_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -verbose -hold_margin $::env(OBS_REPAIR_HOLD_MARGIN) -setup_margin 0

# Legalize the new and changed cells around the others
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set report [open $summary_file a]
puts $report "cells before repair $cells_before, after [llength [$block getInsts]], new or changed $changed"
close $report

# Route every signal net again
# A detailed route over the old wires of a repaired database stopped on millions of violations and
# broken nets, so every signal wire is removed and global and detailed routing run afresh.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route_repair: removed the wires of $removed nets"
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
repair_antennas -iterations 5
check_placement -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "route_repair: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(OBS_REPAIR_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(OBS_REPAIR_INPUT).sdc $::env(RESULTS_DIR)/$::env(OBS_REPAIR_OUTPUT).sdc

# Record the cell count
# The final report and sign-off extract the new route, so it is not extracted again here.
set report [open $summary_file a]
puts $report "cells after the new route [llength [$block getInsts]] with fill"
close $report
