# Closing ECO: apply the threshold-voltage swaps on the routed database
#
# flow/scripts/route_eco.tcl found the swaps on sign-off's extraction. They are applied here on the
# database alone, without the timer or the global router, so that every wire stays as it is. Each
# swap must keep the cell's name stem (a threshold-voltage flavour of the same cell), and every net
# that had wires must still have them.

read_db $::env(RESULTS_DIR)/$::env(OBS_CLOSE_INPUT).odb
set block [ord::get_db_block]

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired_before [wired_nets $block]

set list [open $::env(RESULTS_DIR)/$::env(OBS_CLOSE_OUTPUT)_swaps.txt]
set swaps 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  set master_name [lindex $line end]
  set inst_name [string range $line 0 [expr {[string length $line] - [string length $master_name] - 2}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "route_eco_apply: no instance $inst_name"
  }
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $old -> old_stem] ||
      ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> new_stem] || $old_stem ne $new_stem} {
    error "route_eco_apply: $inst_name from $old to $master_name is not a threshold-voltage swap"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "route_eco_apply: no master $master_name"
  }
  $inst swapMaster $master
  puts "route_eco_apply: $inst_name from $old to $master_name"
  incr swaps
}
close $list

set wired_after [wired_nets $block]
if {$wired_after != $wired_before} {
  error "route_eco_apply: $wired_before nets had wires before and $wired_after after"
}
puts "route_eco_apply: $swaps swaps, $wired_after nets with wires before and after"
set report [open $::env(REPORTS_DIR)/5_5_route_eco.txt a]
puts $report "swaps applied $swaps; nets with wires $wired_before before and $wired_after after"
close $report

write_db $::env(RESULTS_DIR)/$::env(OBS_CLOSE_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(OBS_CLOSE_INPUT).sdc $::env(RESULTS_DIR)/$::env(OBS_CLOSE_OUTPUT).sdc
