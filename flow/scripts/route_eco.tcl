# Closing ECO on the routed database
#
# The routed repair routes the nets that it changed again, and their new wires move the slack of a
# few endpoints by a few ps either way. This stage mends what is left without touching a wire:
# it only swaps cells between threshold voltages. The kit's L, R and SL flavours of a cell have the
# same size and the same pin and obstruction shapes on every routing layer, so the route stays as
# it is and only the GDS changes. A setup miss gets faster flavours on its path (repair_timing with
# threshold-voltage swaps alone); a hold miss gets a slower flavour on the cells that launch it,
# where their setup slack allows, and then on a clock buffer that launches it (from the leaf up),
# where that raises the design's worst hold slack. A pin over the repair's slew target gets a
# faster flavour on the cell that drives it.
#
# This session finds the swaps and writes them to a list. The resizer's swaps call the global
# router, which crashed on the first swap (in GlobalRouter::addDirtyNet) until it was started in
# incremental mode, and in that mode it removed the wires of the swapped cells' nets. So the list
# is applied by flow/scripts/route_eco_apply.tcl in a session of its own without the timer, where a
# swap keeps every wire, and that script writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_CLOSE_INPUT).odb $::env(OBS_CLOSE_INPUT).sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/5_5_route_eco.txt
close [open $summary_file w]

# Extract the routed wires as sign-off does
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_route_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_eco {file step} {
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
report_eco $summary_file before

# Take the fill out and start the global router in incremental mode, for the swaps' callbacks
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Note each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The flavour of a master: its name without the threshold-voltage suffix, and the suffix
proc flavour_of {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}

# Setup: threshold-voltage swaps alone
repair_timing -setup -verbose -setup_margin $::env(OBS_CLOSE_SETUP_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp -repair_tns 100

# Hold: a slower flavour on the cells of each missing path
# Each cell of the worst hold path to a missing endpoint, the capturing register excepted, goes one
# step slower (SL to L, L to R) if every path through its output keeps the setup margin at the slow
# corner. The search repeats while it finds a swap.
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach corner {fast slow} {
    # The paths go stale once a cell is swapped, so their pins are read first
    set path_pins {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 50 \
                    -endpoint_path_count 1 -slack_max $::env(OBS_CLOSE_HOLD_MARGIN)] {
      lappend path_pins [lrange [lmap point [get_property $path points] {get_property $point pin}] 0 end-1]
    }
    foreach pins $path_pins {
      # The data path starts at the output of the first register; its clock pin is CLK
      set start -1
      for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[get_property $pin direction] eq "output" &&
            [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          set start $index
          break
        }
      }
      if {$start < 0} {
        continue
      }
      set clock_pin {}
      foreach register_pin [get_pins -of_objects [get_cells -of_objects [lindex $pins $start]]] {
        if {[get_property $register_pin name] eq "CLK"} {
          set clock_pin $register_pin
        }
      }
      if {$clock_pin eq {}} {
        continue
      }
      set pins [lrange $pins $start end]
      foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set parts [flavour_of $master]
        if {$parts eq {} || [lindex $parts 1] eq "R" || [string match "*clkbuf*" $name] ||
            [string match "*delaybuf*" $name] || [string match "ICG*" $master]} {
          continue
        }
        set target "[lindex $parts 0][dict get $slower [lindex $parts 1]]"
        set lib_cells [get_lib_cells -quiet */$target]
        if {[llength $lib_cells] == 0 || [get_property $pin slack_max] < 30.0} {
          continue
        }
        set setup_before [sta::worst_slack -corner slow -max]
        replace_cell $cell [lindex $lib_cells 0]
        # Keep the swap only if setup keeps its margin, or what it had where that was less
        if {[sta::worst_slack -corner slow -max] < min($::env(OBS_CLOSE_SETUP_MARGIN), $setup_before) - 0.01} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        puts "route_eco: $name from $master to $target for hold at $corner"
        incr swapped
        incr hold_swaps
      }
      # Then the clock buffers that launch it, from the leaf up to four levels, one step slower,
      # while that raises the design's worst hold slack and setup keeps its margin
      set pin $clock_pin
      for {set level 0} {$level < 4} {incr level} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] != 1} {
          break
        }
        set buffer [get_cells -of_objects $drivers]
        set name [get_full_name $buffer]
        set master [get_property $buffer ref_name]
        set parts [flavour_of $master]
        if {![string match "clkbuf_*" $name] || $parts eq {}} {
          break
        }
        foreach input [get_pins -of_objects $buffer -filter "direction==input"] {
          set pin $input
        }
        if {[lindex $parts 1] eq "R"} {
          continue
        }
        set target "[lindex $parts 0][dict get $slower [lindex $parts 1]]"
        set lib_cells [get_lib_cells -quiet */$target]
        if {[llength $lib_cells] == 0} {
          break
        }
        set setup_before [sta::worst_slack -corner slow -max]
        set hold_before [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
        replace_cell $buffer [lindex $lib_cells 0]
        set hold_after [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
        if {$hold_after <= $hold_before ||
            [sta::worst_slack -corner slow -max] < min($::env(OBS_CLOSE_SETUP_MARGIN), $setup_before) - 0.01} {
          replace_cell $buffer [lindex [get_lib_cells */$master] 0]
          break
        }
        puts "route_eco: $name from $master to $target for hold at $corner, worst hold $hold_before to $hold_after ps"
        incr swapped
        incr hold_swaps
        break
      }
    }
  }
  if {$swapped == 0} {
    break
  }
}

# Slew: a faster flavour on the driver of each pin over the repair's slew target
# The routed repair judges slew on the wires of the route before its own, and the new route can carry
# a net past the target: on release 1.1's frozen database five loads of one net behind an OA21x2 came
# to 294.5 ps at SS, against 288 ps. The driver goes one step faster (R to L, L to SL) where hold at
# both corners keeps its margin, or what it had where that was less. The target is the kit's 320 ps
# limit less the repair's slew margin.
set faster {R L L SL}
set slew_target [expr {320.0 * (100 - $::env(OBS_REPAIR_SLEW_MARGIN)) / 100.0}]
set input_pins [get_pins -of_objects [get_cells *] -filter "direction==input"]
proc pins_over {pins target} {
  set over {}
  foreach pin $pins {
    if {[get_property $pin slew_max] > $target} {
      lappend over $pin
    }
  }
  return $over
}

set slew_swaps 0
set over [pins_over $input_pins $slew_target]
set over_before [llength $over]
for {set round 1} {$round <= 2 && [llength $over] > 0} {incr round} {
  set drivers [dict create]
  foreach pin $over {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set parts [flavour_of $master]
    if {$parts eq {} || [lindex $parts 1] eq "SL" || [string match "clkbuf*" $name] || [string match "ICG*" $master]} {
      continue
    }
    set target "[lindex $parts 0][dict get $faster [lindex $parts 1]]"
    set lib_cells [get_lib_cells -quiet */$target]
    if {[llength $lib_cells] == 0} {
      continue
    }
    set setup_before [sta::worst_slack -corner slow -max]
    set hold_before [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
    replace_cell $cell [lindex $lib_cells 0]
    set hold_after [expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}]
    if {$hold_after < min($::env(OBS_CLOSE_HOLD_MARGIN), $hold_before) - 0.01 ||
        [sta::worst_slack -corner slow -max] < min($::env(OBS_CLOSE_SETUP_MARGIN), $setup_before) - 0.01} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts "route_eco: $name from $master to $target for slew"
    incr slew_swaps
  }
  set over [pins_over $input_pins $slew_target]
}
puts "route_eco: pins over $slew_target ps of slew, $over_before before and [llength $over] after"

# Check that no cell moved and that each change is a threshold-voltage swap
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "route_eco: new instance $name"
  }
  lassign [dict get $before $name] location orient master
  set now [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "route_eco: $name moved"
  }
  if {$now ne $master} {
    if {[lindex [flavour_of $now] 0] eq "" || [lindex [flavour_of $now] 0] ne [lindex [flavour_of $master] 0]} {
      error "route_eco: $name changed from $master to $now, which is not a threshold-voltage swap"
    }
    incr vt_swaps
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "route_eco: the instance count changed"
}
report_eco $summary_file after
set report [open $summary_file a]
puts $report "pins over $slew_target ps of slew $over_before before and [llength $over] after"
puts $report "threshold-voltage swaps $vt_swaps, of them for hold $hold_swaps and for slew $slew_swaps; no cell moved"
close $report

# Write the swaps
set list [open $::env(RESULTS_DIR)/$::env(OBS_CLOSE_OUTPUT)_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before $name] 2]} {
    puts $list "$name $master"
  }
}
close $list
