# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair_before.spef
read_spef $::env(RESULTS_DIR)/5_4_repair_before.spef

# Record the slack before the repair
proc report_repair_slack {step} {
  set report [open $::env(REPORTS_DIR)/5_4_repair.txt a]
  foreach corner {slow fast} {
    puts $report [format "%-7s %-5s setup WNS %8.1f  TNS %9.1f  hold WNS %8.1f" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts $report [format "%-7s max slew violations %d, max capacitance violations %d" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}
close [open $::env(REPORTS_DIR)/5_4_repair.txt w]
report_repair_slack before

# Note every cell's place and master, to find the nets that change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Take the fill out and open the global routes for changes
remove_fillers
global_route -start_incremental

# Repair slew, capacitance and timing on the routed parasitics where they are kept
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Remove the wires of every net whose cells changed
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "route_repair: removed the wires of $rerouted nets"

# Route the changed nets and fill again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Record the slack after the repair on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair_after.spef
read_spef $::env(RESULTS_DIR)/5_4_repair_after.spef
report_repair_slack after
set report [open $::env(REPORTS_DIR)/5_4_repair.txt a]
puts $report "nets rerouted $rerouted"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_repair.sdc
