# Large nets split by location
#
# The timing-driven global placement buffers nets while the cells are still bunched and keeps the
# result, so one buffer can drive up to 135 loads once the cells have spread. Their slew stays under
# the limit on the placement estimate, but the extracted slew of nets of 48 loads or more came 1.6
# times the estimate at the median and 3.75 times at worst (route_p4), where smaller nets came 1.1
# times. Each such net is therefore cut into clusters of nearby loads. A net driven by a buffer gets
# a copy of that buffer for each further cluster, fed from the same input, so no stage is added.
# Any other net gets one buffer for each cluster.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set large_loads $::env(OBS_LARGE_NET_LOADS)
set cluster_loads $::env(OBS_LARGE_NET_CLUSTER)

# Cut a list of {iterm x y} into clusters of at most cluster_loads, across the longer side each time
proc bisect {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc centre_of {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc is_buffer {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

# Find the large signal nets
set large {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $large_loads || $driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  lappend large [list $net $driver $loads]
}
puts "Large nets: [llength $large] signal nets with $large_loads loads or more"

# Split each one
set stage_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set copies 0
set stages 0
set index 0
foreach entry $large {
  lassign $entry net driver loads
  set placed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend placed [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set clusters [bisect $placed $cluster_loads]
  if {[is_buffer $driver]} {
    # Copy the driving buffer for every cluster but the first, which keeps it
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal]} {
        set output_pin [[$iterm getMTerm] getName]
      }
    }
    $driver setLocation {*}[centre_of [lindex $clusters 0]]
    foreach cluster [lrange $clusters 1 end] {
      set copy [odb::dbInst_create $block [$driver getMaster] large_net_buffer_$index]
      set cluster_net [odb::dbNet_create $block large_net_$index]
      [$copy findITerm $input_pin] connect $input_net
      [$copy findITerm $output_pin] connect $cluster_net
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $cluster_net
      }
      $copy setLocation {*}[centre_of $cluster]
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
    puts "Large nets: [$net getName], [llength $loads] loads on [[$driver getMaster] getName], in [llength $clusters] copies"
  } else {
    # Give every cluster a buffer of its own on the net
    foreach cluster $clusters {
      set buffer [odb::dbInst_create $block $stage_buffer large_net_buffer_$index]
      set cluster_net [odb::dbNet_create $block large_net_$index]
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $cluster_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $cluster_net
      $buffer setLocation {*}[centre_of $cluster]
      $buffer setPlacementStatus PLACED
      incr index
      incr stages
    }
    puts "Large nets: [$net getName], [llength $loads] loads on [[$driver getMaster] getName], behind [llength $clusters] buffers"
  }
}
puts "Large nets: $copies buffer copies and $stages new buffers in [llength $large] nets"

# Size the new buffers for their clusters
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
