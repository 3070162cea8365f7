# Scan chain order on the clock tree
#
# The chains are stitched by location after global placement, before the tree exists, so a chain
# wanders across leaf buffers and gated branches, and each hop between two leaves carries their
# skew into shift-mode hold. Once the tree is built, each chain is cut and ordered again: flops are
# grouped by leaf buffer, leaves by the clock gate or branch buffer above them, and the groups are
# walked down the west half of the chain's strip and back up its east half, as the stitch did.
# Chain count, lengths, ports and the synchronizer rule stay as scan_stitch.tcl set them.

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

# Return the driving instance of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the first input net of a buffer, inverter or clock gate on a clock or scan path
proc driver_input_net {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc single_input_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

# Find the group of a leaf: the nearest clock gate above it, else the buffer that drives it
proc leaf_group {leaf} {
  global group_of_leaf
  if {[info exists group_of_leaf($leaf)]} {
    return $group_of_leaf($leaf)
  }
  set parent ""
  set inst $leaf
  for {set level 0} {$level < 32 && $inst ne ""} {incr level} {
    set net [driver_input_net $inst]
    if {$net eq "NULL"} {
      break
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      break
    }
    if {$parent eq ""} {
      set parent [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set parent [$inst getName]
      break
    }
  }
  if {$parent eq ""} {
    set parent [$leaf getName]
  }
  set group_of_leaf($leaf) $parent
  return $parent
}

# Find the SI pins and scan ports that a net reaches, directly or through buffers
proc scan_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {$depth > 0 && [single_input_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Read the chains as stitched
# Each chain keeps the net that feeds its first SI pin, and the pin nearest the last flop on the
# buffers to scan_out that carries nothing else. Port buffers and their nets stay in place.
set chains {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set first_net ""
  while {1} {
    set loads [scan_loads $net 4]
    set flop_loads [lsearch -all -inline -index 0 $loads flop]
    set ports [lmap load [lsearch -all -inline -index 0 $loads port] {[lindex $load 1] getName}]
    if {[llength $flops] > 0 && [lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
      break
    }
    if {[llength $flop_loads] != 1} {
      error "scan_order: chain $chain has [llength $flop_loads] next flops after [llength $flops] on [$net getName]"
    }
    set iterm [lindex $flop_loads 0 1]
    if {$first_net eq ""} {
      set first_net [$iterm getNet]
    }
    set inst [$iterm getInst]
    lappend flops $inst
    if {[llength $flops] > 20000} {
      error "scan_order: chain $chain does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }

  # Walk back from scan_out over buffers whose output feeds only the next step
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_pin $port
  set net [$port getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_order: scan_out\[$chain\] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    if {![single_input_buffer $driver] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set out_pin [$driver findITerm A]
    set net [$out_pin getNet]
  }
  lappend chains [dict create first_net $first_net out_pin $out_pin flops $flops]
  puts "Scan order: chain $chain read, [llength $flops] flops"
}

# Check that every scan flop is on a chain
set on_chain 0
foreach chain $chains {
  incr on_chain [llength [dict get $chain flops]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  error "scan_order: $on_chain of $scan_flops scan flops found on the chains"
}

# Note each flop's place, leaf and group
proc flop_entry {inst} {
  set box [$inst getBBox]
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq ""} {
    error "scan_order: [$inst getName] has no clock driver"
  }
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$leaf getName] [leaf_group $leaf]]
}

# Count the hops between leaves and between groups on a list of entries
proc hop_counts {entries} {
  set leaf_hops 0
  set group_hops 0
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set this [lindex $entries $index]
    set previous [lindex $entries [expr {$index - 1}]]
    if {[lindex $this 3] ne [lindex $previous 3]} {
      incr leaf_hops
    }
    if {[lindex $this 4] ne [lindex $previous 4]} {
      incr group_hops
    }
  }
  return [list $leaf_hops $group_hops]
}

# Return the centre of a list of entries
proc centre {entries} {
  set x 0
  set y 0
  foreach entry $entries {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

# Order a strip by group and leaf
# Groups and leaves are walked north to south in the west half and south to north in the east
# half, so both ends of the chain stay on the north side with the scan ports.
proc order_strip {entries} {
  set leaves [dict create]
  foreach entry $entries {
    dict lappend leaves [lindex $entry 3] $entry
  }
  set leaf_list {}
  dict for {leaf members} $leaves {
    lappend leaf_list [list $leaf {*}[centre $members] [lindex $members 0 4]]
  }
  set by_x [lsort -integer -index 1 $leaf_list]
  set west {}
  set east {}
  set count 0
  foreach leaf $by_x {
    if {$count < [llength $entries] / 2} {
      lappend west $leaf
    } else {
      lappend east $leaf
    }
    incr count [llength [dict get $leaves [lindex $leaf 0]]]
  }
  set ordered {}
  foreach half [list $west $east] direction {-decreasing -increasing} {
    set groups [dict create]
    foreach leaf $half {
      dict lappend groups [lindex $leaf 3] $leaf
    }
    set group_list {}
    dict for {group members} $groups {
      set y 0
      foreach member $members {
        incr y [lindex $member 2]
      }
      lappend group_list [list $group [expr {$y / [llength $members]}]]
    }
    foreach group [lsort -integer $direction -index 1 $group_list] {
      foreach leaf [lsort -integer $direction -index 2 [dict get $groups [lindex $group 0]]] {
        lappend ordered {*}[lsort -integer $direction -index 2 [dict get $leaves [lindex $leaf 0]]]
      }
    }
  }
  return $ordered
}

# Cut the core flops into strips of 1.0's sizes, taking whole leaves from west to east
# Leaves are sorted by their centre, so a strip edge splits at most one leaf.
set core_entries {}
set hops_before {0 0}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set entries [lmap inst [dict get [lindex $chains $chain] flops] {flop_entry $inst}]
  set hops [hop_counts $entries]
  set hops_before [list [expr {[lindex $hops_before 0] + [lindex $hops 0]}] \
    [expr {[lindex $hops_before 1] + [lindex $hops 1]}]]
  lappend core_entries {*}$entries
}
set ring_entries [lmap inst [dict get [lindex $chains $ring_chain] flops] {flop_entry $inst}]
set hops [hop_counts $ring_entries]
set hops_before [list [expr {[lindex $hops_before 0] + [lindex $hops 0]}] \
  [expr {[lindex $hops_before 1] + [lindex $hops 1]}]]

set leaves [dict create]
foreach entry $core_entries {
  dict lappend leaves [lindex $entry 3] $entry
}
set leaf_order {}
dict for {leaf members} $leaves {
  lappend leaf_order [list $leaf {*}[centre $members]]
}
set sorted_entries {}
foreach leaf [lsort -integer -index 1 $leaf_order] {
  lappend sorted_entries {*}[lsort -integer -index 2 [dict get $leaves [lindex $leaf 0]]]
}
set total [llength $sorted_entries]
set strips {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend strips [order_strip [lrange $sorted_entries $first $last]]
  set first [expr {$last + 1}]
}
lappend strips [order_strip $ring_entries]

# Put leaves near the mean clock arrival at the ends of the core chains
# The first and last flops of a chain are port registers of scan_in and scan_out, which sign-off
# holds within 5% of the period (45.45 ps) of the mean arrival of the port registers' clock. Walked
# by place alone, the chain ends fell on leaves from 37 ps early to 44 ps late at SS (run
# route_p8), and the ECO's extra wire capacitance widened that spread by a tenth. So each end
# takes the leaf of its half of the chain that scores best on its distance from the mean arrival
# of every register on the chains, plus 0.2 ps for each um that it lies south of that half's
# northmost leaf, since the scan ports are on the north edge.
set was_propagated [get_property [get_clocks clk] is_propagated]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
proc leaf_runs {entries} {
  set runs {}
  foreach entry $entries {
    if {[llength $runs] > 0 && [lindex $runs end 0 3] eq [lindex $entry 3]} {
      lset runs end [concat [lindex $runs end] [list $entry]]
    } else {
      lappend runs [list $entry]
    }
  }
  return $runs
}
set arrival_sum 0.0
set arrival_count 0
set ::leaf_arrival [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach run [leaf_runs [lindex $strips $chain]] {
    set arrival [clock_arrival [lindex $run 0 0]]
    dict set ::leaf_arrival [lindex $run 0 3] $arrival
    set arrival_sum [expr {$arrival_sum + $arrival * [llength $run]}]
    incr arrival_count [llength $run]
  }
}
set ::mean_arrival [expr {$arrival_sum / $arrival_count}]
proc best_end_run {runs} {
  set north [tcl::mathfunc::max {*}[lmap run $runs {lindex [centre $run] 1}]]
  set best -1
  set best_score 0
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    set deviation [expr {abs([dict get $::leaf_arrival [lindex $run 0 3]] - $::mean_arrival)}]
    set south [expr {($north - [lindex [centre $run] 1]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set score [expr {$deviation + 0.2 * $south}]
    if {$best < 0 || $score < $best_score} {
      set best $index
      set best_score $score
    }
  }
  return $best
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set runs [leaf_runs [lindex $strips $chain]]
  set half [expr {[llength $runs] / 2}]
  set head_runs [lrange $runs 0 [expr {$half - 1}]]
  set tail_runs [lrange $runs $half end]
  if {[llength $head_runs] > 1} {
    set best [best_end_run $head_runs]
    set head_runs [linsert [lreplace $head_runs $best $best] 0 [lindex $head_runs $best]]
  }
  if {[llength $tail_runs] > 1} {
    set best [best_end_run $tail_runs]
    set tail_runs [concat [lreplace $tail_runs $best $best] [list [lindex $tail_runs $best]]]
  }
  lset strips $chain [concat {*}$head_runs {*}$tail_runs]
  set head [lindex $strips $chain 0 0]
  set tail [lindex $strips $chain end 0]
  puts [format "Scan order: chain %d ends %+.1f and %+.1f ps from the mean clock arrival" $chain \
    [expr {[clock_arrival $head] - $::mean_arrival}] [expr {[clock_arrival $tail] - $::mean_arrival}]]
}
if {!$was_propagated} {
  unset_propagated_clock [get_clocks clk]
}

# Keep synchronizer flops off the chain ends
# A chain that ends on a synchronizer's first stage would carry a metastable value to scan_out.
set ordered {}
foreach entries $strips {
  set index [llength $entries]
  while {$index > 0 && [string match *u_sync* [[lindex $entries [expr {$index - 1}] 0] getName]]} {
    incr index -1
  }
  if {$index == 0} {
    error "scan_order: a chain holds only synchronizer flops"
  }
  set tail [lindex $entries [expr {$index - 1}]]
  lappend ordered [concat [lreplace $entries [expr {$index - 1}] [expr {$index - 1}]] [list $tail]]
}

# Take every SI pin and scan_out feed off its net
set touched {}
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    lappend touched [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  lappend touched [[dict get $chain out_pin] getNet]
  [dict get $chain out_pin] disconnect
}

# Stitch each chain in its new order
file mkdir $::env(OBS_SCAN_DIR)
set order_file [open $::env(OBS_SCAN_DIR)/chains.txt w]
puts $order_file "# Generated by flow/scripts/scan_order.tcl"
puts $order_file "# chain position clock instance, from scan_in to scan_out, each flop inverting"
set hops_after {0 0}
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set entries [lindex $ordered $chain]
  set previous [dict get [lindex $chains $chain] first_net]
  set position 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order_file "$chain $position $clock [$inst getName]"
    incr position
  }
  [dict get [lindex $chains $chain] out_pin] connect $previous
  set hops [hop_counts $entries]
  set hops_after [list [expr {[lindex $hops_after 0] + [lindex $hops 0]}] \
    [expr {[lindex $hops_after 1] + [lindex $hops 1]}]]
  puts "Scan order: chain $chain, $position flops on $clock, $hops leaf and group hops"
}
close $order_file
puts "Scan order: hops between leaves [lindex $hops_before 0] before and [lindex $hops_after 0] after,\
between groups [lindex $hops_before 1] before and [lindex $hops_after 1] after"
puts "Scan order written to $::env(OBS_SCAN_DIR)/chains.txt"

# Remove buffers that the new order left without loads
set removed_buffers 0
while {[llength $touched] > 0} {
  set net [lindex $touched end]
  set touched [lrange $touched 0 end-1]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![single_input_buffer $driver]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  puts "Scan order: [$driver getName] drives nothing and is removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend touched $input_net
  incr removed_buffers
}
puts "Scan order: $removed_buffers buffers without loads removed"
set ::scan_order_hops [list $hops_before $hops_after $removed_buffers]
