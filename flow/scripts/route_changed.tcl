# Route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_ROUTE_INPUT).odb $::env(OBS_ROUTE_INPUT).sdc
set_thread_count $::env(OBS_ROUTE_THREADS)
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

# The faults of a detailed-route report, each as the list of nets that it names
# The report escapes the brackets of bus names, and the database names carry none.
proc violation_net_lists {report_file} {
  set faults {}
  if {![file exists $report_file]} {
    return $faults
  }
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[string match "*srcs:*" $line]} {
      set names {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names [string map {\\ {}} $name]
      }
      lappend faults $names
    }
  }
  close $report
  return $faults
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
# Every net with a wire is held, so the detailed router works on the unwired nets alone. A net
# that it cannot reach (DRT-1231), or that is named in a violation at the end, loses its wire, and
# the database is written for another attempt in a new session. The router keeps state from one
# call to the next in a session: a second call rejected the guides of the nets given back to it.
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
  hold_net $net [wire_shapes [$net getWire]]
  incr held_count
}
puts "route_changed: attempt $attempt routes $to_route nets around $held_count held ones"
set drc_report $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_drc_$attempt.rpt
file delete -force $drc_report
clear_access_points
set route_start [clock seconds]
# The last pass is given by its number, counted from 0
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 \
                   -droute_end_iter [expr {$::env(OBS_ROUTE_PASSES) - 1}]} message]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
release_held_nets

# Check the new wires against all the others
# The router reported no corner-spacing fault between a wire that it routed and a held one, where
# sign-off's routing check then found 151 on the final database (run route_p8). The router's own
# check, run over the die with every wire in place, finds each of them. A fault between two nets,
# one of them routed here, sends both to the next attempt, so that the router sees both wires as
# its own. Faults within one net are left out, since the check found 1,234 of them on that
# database where the router had reported none, and sign-off judges them against a stock block.
set check_nets {}
set check_faults 0
if {!$failed} {
  set check_report $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_check_$attempt.rpt
  file delete -force $check_report
  set die [$block getDieArea]
  set check_start [clock seconds]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $check_report -marker_name route_changed_check
  foreach names [violation_net_lists $check_report] {
    if {[llength [lsort -unique $names]] < 2} {
      continue
    }
    set here 0
    foreach name $names {
      if {[dict exists $routed_here $name]} {
        set here 1
      }
    }
    if {$here} {
      incr check_faults
      lappend check_nets {*}$names
    }
  }
  puts [format "route_changed: the check found %d faults at nets routed here, in %.1f minutes" \
    $check_faults [expr {([clock seconds] - $check_start) / 60.0}]]
}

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
      lappend retry $net
    }
  }
  if {[llength $retry] == 0} {
    error "route_changed: no net found in the detailed route's failure: $message"
  }
  set outcome "stopped on DRT-1231"
  set violations -1
} else {
  foreach name [concat {*}[violation_net_lists $drc_report] $check_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend retry $net
    }
  }
  set router_violations [count_violations $drc_report]
  set violations [expr {$router_violations + $check_faults}]
  set outcome "$router_violations violations, $check_faults more found by the check"
}
set retry [lsort -unique $retry]
set report [open $summary_file a]
puts $report [format "detailed route attempt %d: %d nets routed around %d held, %.1f minutes, %s" \
  $attempt $to_route $held_count $route_minutes $outcome]
close $report

# Write the database for another attempt
if {[llength $retry] > 0 && $attempt < $::env(OBS_ROUTE_ATTEMPTS)} {
  puts "route_changed: [llength $retry] nets named by the detailed route are routed again"
  foreach net $retry {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set next $::env(RESULTS_DIR)/$::env(OBS_ROUTE_STEM)_$attempt
  orfs_write_db $next.odb
  file copy -force $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).sdc $next.sdc
  file copy -force $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).wires $next.wires
  exit
}
if {![design_is_routed]} {
  error "route_changed: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_antennas.log

# Count the nets whose wires changed
set wires_before [dict create]
set signatures [open $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).wires]
while {[gets $signatures line] >= 0} {
  dict set wires_before {*}$line
}
close $signatures
set nets 0
set changed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    incr changed_wires
  }
}
set report [open $summary_file a]
puts $report "detailed route: signal nets $nets, wires changed $changed_wires, violations at the end $violations"
close $report

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(OBS_ROUTE_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(OBS_ROUTE_INPUT).sdc $::env(RESULTS_DIR)/$::env(OBS_ROUTE_OUTPUT).sdc
