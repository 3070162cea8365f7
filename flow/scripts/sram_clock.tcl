# SRAM clock attachment

# Each SRAM clock pin is fed by a short chain of BUFx12f from the ungated tree of clk. The tree net and
# the chain length are chosen so that the pin's clock arrives OBS_SRAM_LEAD ps ahead of the mean of the
# registers that drive the SRAM. An earlier SRAM clock adds to the hold of the SRAM inputs and to the
# time of the read paths, and takes from the setup of the inputs, which have room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(OBS_SRAM_LEAD)
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Model a chain stage as one buffer and up to 80 um of M5
set stage_length [expr {80 * $dbu}]
set stage_delay 35.0

# Collect the ungated tree of clk with each net's driver arrival and location
# The search walks down from the port through buffers only and stops at the clock gates,
# because the SRAMs run on the free-running clock.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set arrival [get_property [get_pins [$driver_inst getName]/Y] arrival_max_rise]
    lassign [$driver_inst getLocation] x y
    lappend tree_nets [list $net $arrival $x $y]
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # Skip the tree builder's dummy loads, whose outputs are open
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
puts "sram_clock: [llength $tree_nets] nets in the ungated tree of clk"

source $::env(OBS_FLOW_SCRIPTS)/sram_report.tcl

# Pick the tree net and chain length whose predicted arrival is nearest the target
# A chain may take up to three stages more than its length needs, which sets the lead finer.
proc sram_pick {tree_nets pin_x pin_y target stage_length stage_delay} {
  set best ""
  set best_error 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set shortest [expr {max(1, int(ceil(double($length) / $stage_length)))}]
    for {set stages $shortest} {$stages <= $shortest + 3} {incr stages} {
      set predicted [expr {$arrival + $stages * $stage_delay}]
      set error [expr {abs($predicted - $target)}]
      if {$error < $best_error} {
        set best [list $net $arrival $x $y $stages $predicted]
        set best_error $error
      }
    }
  }
  return $best
}

# Build the chain from the tree net's driver to the pin
# The chain runs along x at the driver's height, then along y in the channel beside the pin edge.
proc sram_chain {block sram choice buffer_master} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $choice net arrival x0 y0 stages
  set sram_name [$sram getName]
  set clock_term [$sram findITerm clk]
  set box [$clock_term getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sram_box [$sram getBBox]
  if {abs([$box xMin] - [$sram_box xMin]) < abs([$box xMax] - [$sram_box xMax])} {
    set x1 [expr {[$sram_box xMin] - 5 * $dbu}]
  } else {
    set x1 [expr {[$sram_box xMax] + 4 * $dbu}]
  }
  set total [expr {abs($x1 - $x0) + abs($pin_y - $y0)}]
  set input_net $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$total * $stage / $stages}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($pin_y > $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${sram_name}_$stage]
    set output_net [odb::dbNet_create $block sram_clock_${sram_name}_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set input_net $output_net
  }
  $clock_term connect $input_net
}

# Take a chain out again
proc sram_unchain {block sram} {
  set sram_name [$sram getName]
  [$sram findITerm clk] disconnect
  foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_${sram_name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match sram_clock_${sram_name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Report the lead that each SRAM clock pin reached
proc report_sram_clocks {step} {
  set report [open $::env(REPORTS_DIR)/4_sram_clock.txt a]
  puts $report "\nSRAM clock lead after $step, slow corner, ps"
  puts $report [format "%-28s %10s %10s %10s" SRAM registers sram_clock lead]
  dict for {sram_name mean} $::obs_sram_register_mean {
    set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
    puts $report [format "%-28s %10.1f %10.1f %10.1f" $sram_name $mean $arrival [expr {$mean - $arrival}]]
  }
  close $report
}

# Choose and build the chains
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst findITerm clk] getNet] ne "NULL"} {
      error "sram_clock: the clock pin of [$inst getName] is still connected"
    }
    lappend srams $inst
  }
}
set ::obs_sram_register_mean {}
set report [open $::env(REPORTS_DIR)/4_sram_clock.txt w]
puts $report "SRAM clock choice, slow corner, ps"
puts $report [format "%-28s %10s %10s %10s %6s %10s %s" SRAM registers target net stages predicted "tree net"]
set choices {}
foreach sram $srams {
  set sram_name [$sram getName]
  set mean [sram_register_mean $sram_name]
  dict set ::obs_sram_register_mean $sram_name $mean
  set box [[$sram findITerm clk] getBBox]
  set target [expr {$mean - $lead}]
  set choice [sram_pick $tree_nets [$box xMin] [$box yMin] $target $stage_length $stage_delay]
  sram_chain $block $sram $choice $buffer_master
  dict set choices $sram_name $choice
  lassign $choice net arrival x y stages predicted
  puts $report [format "%-28s %10.1f %10.1f %10.1f %6d %10.1f %s" $sram_name $mean $target $arrival $stages $predicted [$net getName]]
}
close $report
detailed_placement
estimate_parasitics -placement
report_sram_clocks "first chains"

# Correct each chain by its stage count
# A chain keeps its tap on the tree and only its length in stages changes, so a correction moves
# that SRAM's clock alone. The stage delay is measured on the chain itself. A chain that is late
# at its shortest moves its tap to an earlier tree net. Up to six rounds run, and the best chain
# seen for each SRAM is kept.
proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [get_property [get_ports clk] arrival_max_rise]
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
set tolerance 8.0
set best {}
for {set round 1} {$round <= 6} {incr round} {
  set report [open $::env(REPORTS_DIR)/4_sram_clock.txt a]
  puts $report "\nSRAM clock correction $round, slow corner, ps"
  set corrected 0
  foreach sram $srams {
    set sram_name [$sram getName]
    set target [expr {[dict get $::obs_sram_register_mean $sram_name] - $lead}]
    set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
    set error [expr {$arrival - $target}]
    set choice [dict get $choices $sram_name]
    if {![dict exists $best $sram_name] || abs($error) < abs([lindex [dict get $best $sram_name] 1])} {
      dict set best $sram_name [list $choice $error]
    }
    if {abs($error) <= $tolerance} {
      continue
    }
    lassign $choice net net_arrival x y stages predicted
    set box [[$sram findITerm clk] getBBox]
    set shortest [expr {max(1, int(ceil(double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $stage_length)))}]
    set measured [expr {max(10.0, ($arrival - [tap_arrival $net]) / $stages)}]
    set next_stages [expr {min($shortest + 8, max($shortest, $stages - int(round($error / $measured))))}]
    if {$next_stages != $stages} {
      set next [list $net $net_arrival $x $y $next_stages [expr {$arrival - ($stages - $next_stages) * $measured}]]
    } elseif {$error > 0} {
      set earlier {}
      foreach candidate $tree_nets {
        if {[lindex $candidate 1] < $net_arrival - 10.0} {
          lappend earlier $candidate
        }
      }
      if {[llength $earlier] == 0} {
        continue
      }
      set next [sram_pick $earlier [$box xMin] [$box yMin] $target $stage_length $measured]
    } else {
      continue
    }
    sram_unchain $block $sram
    sram_chain $block $sram $next $buffer_master
    dict set choices $sram_name $next
    lassign $next net net_arrival x y stages predicted
    puts $report [format "%-28s arrival %6.1f, off by %6.1f, stage %5.1f, now %s with %d stages, predicted %6.1f" \
      $sram_name $arrival $error $measured [$net getName] $stages $predicted]
    incr corrected
  }
  close $report
  if {$corrected == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Go back to the best chain seen where the last one is worse
set restored 0
foreach sram $srams {
  set sram_name [$sram getName]
  set target [expr {[dict get $::obs_sram_register_mean $sram_name] - $lead}]
  set error [expr {[get_property [get_pins $sram_name/clk] arrival_max_rise] - $target}]
  lassign [dict get $best $sram_name] choice best_error
  if {abs($error) > abs($best_error) + 1.0} {
    sram_unchain $block $sram
    sram_chain $block $sram $choice $buffer_master
    dict set choices $sram_name $choice
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
  estimate_parasitics -placement
}
