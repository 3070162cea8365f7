# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_REPAIR_INPUT).odb $::env(OBS_REPAIR_INPUT).sdc
source $::env(OBS_FLOW_SCRIPTS)/sram_report.tcl
source $::env(OBS_FLOW_SCRIPTS)/wires.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/5_4_repair.txt
close [open $summary_file w]

# Read the parasitics of the routed wires
# They are extracted in a session of their own, because the extractor rewrites the wires. Sign-off's
# via resistances are set here as well, for the estimates of new and changed nets.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
read_spef -corner slow $::env(RESULTS_DIR)/$::env(OBS_REPAIR_SPEF)
read_spef -corner fast $::env(RESULTS_DIR)/$::env(OBS_REPAIR_SPEF)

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

report_repair $summary_file before
report_sram_timing $summary_file "routing, before repair"

# Start the global router in incremental mode
# The resizer's edits below call the router, which must be in this mode to take them. At the end
# it gives every net that the edits touched a new global route and new guides.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Hand the router any net without wires
# An earlier session can leave nets unwired (the ECO's replaced cells). Taking one pin off such a
# net and putting it back marks the net for the incremental route.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr unwired
}
puts "route_repair: $unwired nets without wires given to the router"

# Note each cell's place and master, and each net's pins and wires
proc terminals_of {net} {
  set names [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set terminals_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terminals_before [$net getName] [terminals_of $net]
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Repair slew, capacitance and timing on the extracted wires
# New and changed nets have no wire estimate here, so the margins cover their wires.
repair_design -verbose -slew_margin $::env(OBS_REPAIR_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -verbose -setup_margin $::env(OBS_REPAIR_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -verbose -hold_margin $::env(OBS_REPAIR_HOLD_MARGIN) -setup_margin 0

# Legalize the new and changed cells around the others
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed_cells $inst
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
puts $report "cells before repair [dict size $cells_before], after [llength [$block getInsts]],\
  new or changed [llength $changed_cells]"
close $report

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Find the nets to route again
# A net is routed again when its pins changed or one of its cells is new, moved or resized.
set reroute [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] pins
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $reroute $name]} {
    continue
  }
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne [terminals_of $net]} {
    dict set reroute $name pins
  }
}

# A kept wire on M1 or V1 inside a new or changed cell would short its pins, so that net goes too
set micron [$block getDbUnitsPerMicron]
set bucket_size [expr {5 * $micron}]
set cell_buckets [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
      dict lappend cell_buckets "$x $y" $rect
    }
  }
}

proc inside_changed_cell {x y} {
  global cell_buckets bucket_size
  set bucket "[expr {$x / $bucket_size}] [expr {$y / $bucket_size}]"
  if {![dict exists $cell_buckets $bucket]} {
    return 0
  }
  foreach rect [dict get $cell_buckets $bucket] {
    lassign $rect x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set clashing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set layer [$via getBottomLayer]
    } else {
      lassign $shape - layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
    }
    if {[$layer getName] eq "M1" && [inside_changed_cell $x $y]} {
      dict set reroute [$net getName] clash
      incr clashing
      break
    }
  }
}

# Remove the wires of the nets to route again
set removed 0
dict for {name reason} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
set report [open $summary_file a]
puts $report "nets to route again [dict size $reroute], [expr {[dict size $reroute] - $clashing}] changed and\
  $clashing with a wire on M1 inside a changed cell, wires removed $removed"
close $report

# Save the edited database and the wire signatures
# The route of the removed nets runs in a session of its own, without the timer and the
# parasitics, which left too little memory for the detailed router here.
set signatures [open $::env(RESULTS_DIR)/$::env(OBS_REPAIR_OUTPUT).wires w]
dict for {name signature} $wires_before {
  puts $signatures [list $name $signature]
}
close $signatures
orfs_write_db $::env(RESULTS_DIR)/$::env(OBS_REPAIR_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(OBS_REPAIR_INPUT).sdc $::env(RESULTS_DIR)/$::env(OBS_REPAIR_OUTPUT).sdc
