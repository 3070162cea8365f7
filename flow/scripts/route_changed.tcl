# Detailed route after a routed repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_ROUTE_INPUT).odb $::env(OBS_ROUTE_INPUT).sdc
set changed_only $::env(OBS_ROUTE_CHANGED_ONLY)
if {$changed_only} {
  set_thread_count $::env(OBS_ROUTE_THREADS)
}
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/$::env(OBS_ROUTE_SUMMARY)
source $::env(OBS_FLOW_SCRIPTS)/wires.tcl

# A net's guides, kept while it is held
proc guides_of {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $created setIsConnectedToTerm $to_term
  }
}

# Hold a net: its wire shapes become special boxes and its wire is set aside
# The detailed router treats a special net as fixed metal, routes around it and never moves it.
# Its guides are set aside too, since the router rejects guides that reach no pin it routes.
set held {}
proc hold_net {net shapes} {
  global held
  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  lappend held [list $net $wire [guides_of $net]]
  $net clearGuides
  $wire detach
  $net setSpecial
}

# Give every held net its wire and guides again
proc release_held_nets {} {
  global held
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
  set held {}
}

# Remove the access points of the earlier route
# The detailed router crashed while it wrote its own access points over those of the first route
# (in dbITerm::setAccessPoint), and it finds the pins' access again in seconds without them.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
}

proc count_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
  return $count
}

# Route the unwired nets around the held ones
# Every net with a wire is held, so the detailed router works on the unwired nets alone. With
# OBS_ROUTE_CHANGED_ONLY at 0, every signal wire is removed instead, and the router routes every
# net from its guides to the end of its passes. The nets
# that it cannot reach (DRT-1231), or names in a violation at the end, are listed with the route,
# and flow/scripts/route_check.tcl decides in a session of its own whether they and the faults
# that it finds go to another attempt. The router keeps state from one call to the next in a
# session: a second call rejected the guides of the nets given back to it.
set attempt $::env(OBS_ROUTE_ATTEMPT)
set held_count 0
set to_route 0
set routed_here [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr to_route
      dict set routed_here [$net getName] 1
    }
    continue
  }
  if {!$changed_only} {
    odb::dbWire_destroy [$net getWire]
    incr to_route
    dict set routed_here [$net getName] 1
    continue
  }
  hold_net $net [wire_shapes [$net getWire]]
  incr held_count
}
puts "route_changed: attempt $attempt routes $to_route nets around $held_count held ones"
set drc_report $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_drc_$attempt.rpt
file delete -force $drc_report
clear_access_points
set route_start [clock seconds]
# The last pass is given by its number, counted from 0
if {$changed_only} {
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
                     -droute_end_iter [expr {$::env(OBS_ROUTE_PASSES) - 1}]} message]
} else {
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
release_held_nets

# Find the nets to route again
set retry {}
if {$failed} {
  if {![regexp {DRT-1231} $message]} {
    error "route_changed: detailed route failed: $message"
  }
  foreach name [regexp -all -inline {[^\s,;:()]+} $message] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend retry [$net getName]
    }
  }
  if {[llength $retry] == 0} {
    error "route_changed: no net found in the detailed route's failure: $message"
  }
  set violations -1
  set outcome "stopped on DRT-1231"
} else {
  foreach name [concat {*}[violation_net_lists $drc_report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend retry $name
    }
  }
  set violations [count_violations $drc_report]
  set outcome "$violations violations"
}
set report [open $summary_file a]
puts $report [format "detailed route attempt %d: %d nets routed around %d held, %.1f minutes, %s" \
  $attempt $to_route $held_count $route_minutes $outcome]
close $report

# Save the route, the nets that it routed and those that it named, for the check
set routed $::env(RESULTS_DIR)/$::env(OBS_ROUTE_STEM)_routed_$attempt
orfs_write_db $routed.odb
file copy -force $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).sdc $routed.sdc
file copy -force $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).wires $routed.wires
set nets_file [open $routed.nets w]
puts $nets_file "violations $violations"
foreach name [dict keys $routed_here] {
  puts $nets_file "routed $name"
}
foreach name [lsort -unique $retry] {
  puts $nets_file "retry $name"
}
close $nets_file
