# Parasitic correlation data

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Check the inputs
foreach name {OBS_RC_ODB OBS_RC_DIR OBS_FUNC_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    error "rc_correlation: $name is not set"
  }
}
# One corner only, because the slacks and the read-back values are taken from the command scene.
if {[llength $::env(CORNERS)] != 1} {
  error "rc_correlation: run with one corner (CORNERS=slow), not '$::env(CORNERS)'"
}
set spef [expr {[env_var_exists_and_non_empty OBS_RC_SPEF] ? $::env(OBS_RC_SPEF) : ""}]
set reference [expr {[env_var_exists_and_non_empty OBS_RC_REFERENCE] ? $::env(OBS_RC_REFERENCE) : ""}]
set layer_rc $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty OBS_RC_LAYER_RC]} {
  set layer_rc $::env(OBS_RC_LAYER_RC)
}
set path_count [expr {[env_var_exists_and_non_empty OBS_RC_PATH_COUNT] ? $::env(OBS_RC_PATH_COUNT) : 100}]
foreach file [concat $::env(OBS_RC_ODB) $spef $layer_rc] {
  if {![file readable $file]} {
    error "rc_correlation: cannot read $file"
  }
}
if {$reference ne "" && ![file readable $reference/arcs.tsv]} {
  error "rc_correlation: no arcs.tsv in $reference"
}
set out $::env(OBS_RC_DIR)
file mkdir $out
puts "rc_correlation: [file tail $::env(OBS_RC_ODB)] to $out"

read_db $::env(OBS_RC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Load the global routes
# grt::have_routes rebuilds the routes from the guides that global_route stored in the database.
# read_guides with route.guide must not be used here, because it turns off the estimate (GRT-0008).
if {$spef eq ""} {
  if {![grt::have_routes]} {
    error "rc_correlation: [file tail $::env(OBS_RC_ODB)] holds no global routes"
  }
  source $layer_rc
}

# Annotate the parasitics
proc annotate {spef} {
  if {$spef eq ""} {
    estimate_parasitics -global_routing
    return
  }
  set channel [open $spef]
  set divider ""
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  if {$divider eq ""} {
    error "rc_correlation: no *DIVIDER in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Read the functional constraints on the built tree
# The port budgets follow the clock arrival, so parasitics go in before the SDC and again after it,
# because the timer keeps the reduced nets that the SDC's arrival query built.
annotate $spef
set ::clock_tree_built 1
read_sdc $::env(OBS_FUNC_SDC)
set_propagated_clock [all_clocks]
# Sign-off times recovery, removal and clock gating checks too, so they are on here to rank the same endpoints.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
annotate $spef
report_parasitic_annotation -report_unannotated > $out/unannotated.txt

# Record the design slack
set summary [open $out/summary.tsv w]
puts $summary "database\t$::env(OBS_RC_ODB)"
puts $summary "parasitics\t[expr {$spef eq {} ? "estimate_parasitics -global_routing, $layer_rc" : $spef}]"
puts $summary [format "worst_slack_ps\t%.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "tns_ps\t%.3f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary "violating_endpoints\t[sta::endpoint_violation_count max]"

# Read back the layer values in ohm/um and fF/um, and the via values in ohm
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {M8 M9 V8 V9 Pad}} {
    continue
  }
  set name [$layer getName]
  puts $summary [format "tech_resistance_%s\t%.6g" $name [$layer getResistance]]
  if {$spef ne ""} {
    continue
  }
  if {[$layer getType] eq "ROUTING"} {
    puts $summary [format "estimate_rc_%s\t%.6g\t%.6g" $name [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
      [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  } elseif {[$layer getRoutingLevel] == 0 && $name ne "V0"} {
    puts $summary [format "estimate_rc_%s\t%.6g\t0" $name [est::layer_resistance $layer $scene]]
  }
}
close $summary
puts "rc_correlation: worst slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# Write the paths and their wire arcs
proc wire_edge {from to} {
  set found ""
  set edges [[lindex [$to vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire" && [$edge from_pin] eq $from} {
      set found $edge
    }
  }
  $edges finish
  return $found
}
proc write_path {rank path_end paths arcs} {
  set path [$path_end path]
  set start [get_full_name [get_property $path_end startpoint]]
  set clock [$path_end target_clk]
  set clock [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
  puts $paths [format "%d\t%s\t%s\t%.4f\t%s\t%s" $rank [get_full_name [$path pin]] $start \
    [expr {[$path_end slack] * 1e12}] [$path_end check_role] $clock]
  if {$arcs eq ""} {
    return
  }
  set parts [list launch [lreverse [$path pins]]]
  set capture [$path_end target_clk_path]
  if {$capture ne "NULL"} {
    lappend parts capture [lreverse [$capture pins]]
  }
  foreach {part pins} $parts {
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set from [lindex $pins [expr {$i - 1}]]
      set to [lindex $pins $i]
      if {[wire_edge $from $to] ne ""} {
        set net [get_full_name [lindex [get_nets -of_objects $to] 0]]
        puts $arcs [join [list $rank $part [sta::is_clock $to] $net [get_full_name $from] [get_full_name $to]] \t]
      }
    }
  }
}

# Choose the endpoints
# The reference run picks the worst paths, and a run on another database times the same endpoints.
# A path end lives only until the next path search, so each is written as soon as it is found.
set paths [open $out/paths.tsv w]
puts $paths "rank\tendpoint\tstartpoint\tslack_ps\tcheck\tclock"
set rank 0
if {$reference eq ""} {
  set arcs [open $out/arcs.tsv w]
  puts $arcs "rank\tpart\tclock\tnet\tdriver\tload"
  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] {
    write_path [incr rank] $path_end $paths $arcs
  }
} else {
  set channel [open $reference/paths.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set name [lindex [split $line \t] 1]
    set pin [sta::get_port_pin_error endpoint $name]
    set found [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      error "rc_correlation: no path to $name"
    }
    write_path [incr rank] [lindex $found 0] $paths ""
  }
  close $channel
}
close $paths
puts "rc_correlation: $rank endpoints"
if {$reference eq ""} {
  close $arcs
  set reference $out
}

# Write the slack of every endpoint
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
set channel [open $out/endpoints.tsv w]
puts $channel "endpoint\tslack_ps\tcheck"
foreach path_end $ends {
  puts $channel [format "%s\t%.4f\t%s" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}] \
    [$path_end check_role]]
}
close $channel
puts "rc_correlation: [llength $ends] endpoint slacks"

# Time every wire arc of the paths
# The arc delays are the timer's own, before derating, for the late analysis.
set arcs [open $reference/arcs.tsv]
gets $arcs
set delays [open $out/delays.tsv w]
puts $delays "driver\tload\trise_ps\tfall_ps"
set seen {}
while {[gets $arcs line] >= 0} {
  lassign [split $line \t] rank part clock net driver load
  if {[dict exists $seen $driver,$load]} {
    continue
  }
  dict set seen $driver,$load 1
  set from [sta::get_port_pin_error driver $driver]
  set to [sta::get_port_pin_error load $load]
  set edge [wire_edge $from $to]
  if {$edge eq ""} {
    error "rc_correlation: no wire from $driver to $load"
  }
  set times {}
  foreach arc [$edge timing_arcs] {
    dict set times [$arc to_edge_name] [expr {[tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e12}]
  }
  puts $delays [format "%s\t%s\t%.4f\t%.4f" $driver $load [dict get $times rise] [dict get $times fall]]
}
close $arcs
close $delays

# Write the capacitance of every signal net
set nets [open $out/nets.tsv w]
puts $nets "net\ttype\tpins\ttotal_ff\tpin_ff\twire_ff"
set count 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL"} {
    error "rc_correlation: the timer has no net [$db_net getName]"
  }
  set pins [expr {[$db_net getITermCount] + [$db_net getBTermCount]}]
  puts $nets [format "%s\t%s\t%d\t%.5f\t%.5f\t%.5f" [$db_net getName] [$db_net getSigType] $pins \
    [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}] \
    [expr {[$net wire_capacitance $scene max] * 1e15}]]
  incr count
}
close $nets
puts "rc_correlation: $count nets"

# Report the global and detailed route lengths
# The report writes nothing until grt::have_routes has loaded the stored guides, so it is asked first.
# The per-net lines of the report go to /dev/null, to keep some 100,000 of them out of the log.
if {![grt::have_routes]} {
  error "rc_correlation: [file tail $::env(OBS_RC_ODB)] holds no global routes"
}
set lengths [file normalize $out/wire_length.txt]
file delete $lengths
set kinds -global_route
if {[grt::have_detailed_route $block]} {
  lappend kinds -detailed_route
}
utl::redirectFileBegin /dev/null
report_wire_length -net * {*}$kinds -verbose -file $lengths
utl::redirectFileEnd
set channel [open $lengths]
set lines [llength [split [string trim [read $channel]] \n]]
close $channel
if {$lines < 2} {
  error "rc_correlation: report_wire_length wrote no nets"
}

# Decode the routed wires
# Every segment counts on its layer and every via on its cut layer, with a via of n cuts
# counted as 1/n toward the resistance.
if {![grt::have_detailed_route $block]} {
  puts "rc_correlation: no detailed routes"
  exit
}
set layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    lappend cut_layers [$layer getName]
  }
}
proc via_cuts {via} {
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
  if {[dict size $cuts] != 1} {
    error "rc_correlation: via [$via getName] has cuts on [dict size $cuts] layers"
  }
  return $cuts
}
set via_cache {}
set wires [open $out/wires.tsv w]
set columns [concat [lmap name $layers { string cat ${name}_um }] [lmap name $cut_layers { string cat ${name}_vias }]]
puts $wires "net\t[join $columns \t]"
set decoder [odb::dbWireDecoder]
set count 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial] || [set wire [$db_net getWire]] eq "NULL"} {
    continue
  }
  set length {}
  set vias {}
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr length [[$decoder getLayer] getName] $step
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {![dict exists $via_cache $via]} {
        dict set via_cache $via [via_cuts $via]
      }
      dict for {cut number} [dict get $via_cache $via] {
        if {![dict exists $vias $cut]} {
          dict set vias $cut 0.0
        }
        dict set vias $cut [expr {[dict get $vias $cut] + 1.0 / $number}]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  set row [list [$db_net getName]]
  foreach name $layers {
    lappend row [format %.4f [expr {[dict exists $length $name] ? [dict get $length $name] / double($dbu) : 0.0}]]
  }
  foreach name $cut_layers {
    lappend row [format %.4f [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0.0}]]
  }
  puts $wires [join $row \t]
  incr count
}
close $wires
puts "rc_correlation: decoded the wires of $count nets"
