# Check and save of a route after a routed repair

source $::env(SCRIPTS_DIR)/load.tcl
set attempt $::env(OBS_ROUTE_ATTEMPT)
set routed $::env(OBS_ROUTE_STEM)_routed_$attempt
load_design $routed.odb $routed.sdc
set_thread_count $::env(OBS_ROUTE_THREADS)
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/$::env(OBS_ROUTE_SUMMARY)
source $::env(OBS_FLOW_SCRIPTS)/wires.tcl

# Read the nets that the route worked on and those that it named
set routed_here [dict create]
set retry [dict create]
set nets_file [open $::env(RESULTS_DIR)/$routed.nets]
while {[gets $nets_file line] >= 0} {
  set value [lindex [split $line] 1]
  switch -- [lindex [split $line] 0] {
    violations {
      set router_violations $value
    }
    routed {
      dict set routed_here $value 1
    }
    retry {
      dict set retry $value 1
    }
  }
}
close $nets_file

# Check the die with every wire in place
# The router does not report every fault between a wire that it routes and a held one: on the
# final database of run route_p8, where it had reported none, sign-off's routing check found 151
# corner-spacing faults. Run in a session of its own, the router's check finds each of them (in the
# route's own session it found only one). A fault between two nets, one of them
# routed in this attempt, sends both to the next attempt, so that the router sees both wires as its
# own. Faults within one net are left out: the check found 1,234 of them on that database, and
# sign-off judges those against a stock block.
# A route of every net is the router's usual one and is left to sign-off, since the check also
# reports faults between two held nets that sign-off does not (150 of its 301 on that database).
set faults 0
if {$::env(OBS_ROUTE_CHANGED_ONLY)} {
  # The check takes about 42 GB, so nothing large can run beside it.
  set check_report $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_check_$attempt.rpt
  file delete -force $check_report
  set die [$block getDieArea]
  set check_start [clock seconds]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $check_report -marker_name route_check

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
    if {!$here} {
      continue
    }
    incr faults
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_check: no net $name in the database"
      }
      if {![$net isSpecial]} {
        dict set retry $name 1
      }
    }
  }
  set report [open $summary_file a]
  puts $report [format "check after attempt %d: %d faults between two nets at nets routed in it, %.1f minutes" \
    $attempt $faults [expr {([clock seconds] - $check_start) / 60.0}]]
  close $report
}

# Write the database for another attempt
if {[dict size $retry] > 0 && $attempt < $::env(OBS_ROUTE_ATTEMPTS) && $::env(OBS_ROUTE_CHANGED_ONLY)} {
  puts "route_check: [dict size $retry] nets are routed again"
  foreach name [dict keys $retry] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set next $::env(RESULTS_DIR)/$::env(OBS_ROUTE_STEM)_$attempt
  orfs_write_db $next.odb
  file copy -force $::env(RESULTS_DIR)/$routed.sdc $next.sdc
  file copy -force $::env(RESULTS_DIR)/$routed.wires $next.wires
  exit
}
if {![design_is_routed]} {
  error "route_check: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(OBS_ROUTE_STEM)_antennas.log

# Count the nets whose wires changed
set wires_before [dict create]
set signatures [open $::env(RESULTS_DIR)/$routed.wires]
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
puts $report [format "detailed route: signal nets %d, wires changed %d, at the end %d router violations and %d check faults" \
  $nets $changed_wires $router_violations $faults]
close $report

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(OBS_ROUTE_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$routed.sdc $::env(RESULTS_DIR)/$::env(OBS_ROUTE_OUTPUT).sdc
