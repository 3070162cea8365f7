# Clock tree hook

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(OBS_FUNC_SDC)

# Free scan_en for the repairs
# Functional mode holds scan_en at 0 and shift mode the SE pins at 1. With the pin free, hold repair sees the
# functional paths and the scan hops together, on the tree that both modes use. The flow's later
# stages read this state from 4_cts.sdc, and sign-off reads the mode files.
unset_case_analysis [get_ports scan_en]
# Neither mode switches scan_en while its clocks run, so the pin itself is not timed.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Move each branch buffer of the tree to the middle of its loads
# The tree builder leaves branch buffers at the points of its H-tree, and one was 109 um from
# the 16 leaf buffers that it drives in the SRAM channels. Its 349 ps slew made those registers
# 100 ps late, so their input ports needed 13 hold buffers each and missed setup.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads < 2} {
    continue
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 20 * [$block getDbUnitsPerMicron]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr moved
  }
}
puts "Clock tree: $moved branch buffers moved to the middle of their loads"

# Give registers and gates on branch nets a leaf buffer of their own
# The tree builder can hang a register straight on a branch net. After the branch buffers are moved,
# such a register sits at the end of a long branch wire, one buffer earlier than its neighbours and
# with a slow edge (77 ps at TT against the 60 ps limit in route_p3). Moved to the nearest leaf of
# its tree, it was 86 um from that leaf's buffer and still had 70.5 ps (route_p4). So each such sink
# gets a BUFx12f of its own beside it, which keeps its depth equal to the other leaves.
proc clock_tree_buffer {inst} {
  return [string match clkbuf_* [$inst getName]]
}
proc branch_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {![clock_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set branch 0
    set others {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[clock_tree_buffer $load]} {
        set branch 1
      } elseif {![string match clkload* [$load getName]] && ![string match delaybuf* [$load getName]]} {
        lappend others $iterm
      }
    }
    if {$branch} {
      lappend sinks {*}$others
    }
  }
  return $sinks
}
set sinks [branch_sinks $block]
set branch_sinks_before [llength $sinks]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sink_index 0
foreach iterm $sinks {
  set sink [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sink_$sink_index]
  set leaf_net [odb::dbNet_create $block clknet_sink_$sink_index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  $buffer setLocation {*}[$sink getLocation]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: [$sink getName] on [$net getName] given the leaf buffer clkbuf_sink_$sink_index"
  incr sink_index
}
set branch_sinks_after [llength [branch_sinks $block]]
puts "Clock tree: registers and gates on branch nets, $branch_sinks_before before and $branch_sinks_after after"
if {$branch_sinks_after != 0} {
  error "post_cts: $branch_sinks_after registers or gates remain on branch nets"
}
detailed_placement

# Order the scan chains on the built tree
source $::env(OBS_FLOW_SCRIPTS)/scan_order.tcl
estimate_parasitics -placement

# Join the SRAM clock pins to the register tree
source $::env(OBS_FLOW_SCRIPTS)/sram_clock.tcl
report_sram_clocks placed

# Repair setup and hold at both corners, then legalize
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the repair
set summary [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
puts $summary [format "instances before repair  %7d" $before]
puts $summary [format "instances after repair   %7d" [llength [$block getInsts]]]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $summary [format "hold buffers             %7d" $hold_buffers]
puts $summary [format "branch moves             %7d" $moved]
puts $summary [format "branch net sinks before  %7d" $branch_sinks_before]
puts $summary [format "branch net sinks after   %7d" $branch_sinks_after]
lassign $::scan_order_hops hops_before hops_after removed_buffers
puts $summary [format "scan hops between leaves %7d before ordering, %d after" [lindex $hops_before 0] [lindex $hops_after 0]]
puts $summary [format "scan hops between groups %7d before ordering, %d after" [lindex $hops_before 1] [lindex $hops_after 1]]
puts $summary [format "scan buffers removed     %7d" $removed_buffers]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $summary
report_sram_clocks repaired
