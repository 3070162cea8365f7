# Wire signatures, shapes and route reports

# A wire's signature is its entry and segment counts and four of its entries spread along it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries [$wire length]
  set signature [list $entries [$wire count]]
  foreach index [list 0 [expr {$entries / 3}] [expr {2 * $entries / 3}] [expr {$entries - 1}]] {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# The patch rectangles of a wire, which the path iterator skips
# A patch is stored as four offsets from the wire's current point, on the layer where the wire
# then stands. The decoder gives that layer, and the raw entries give the offsets and the point.
proc wire_patches {wire} {
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  set layers {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lappend layers [$decoder getLayer]
    }
  }
  if {[llength $layers] == 0} {
    return {}
  }

  # Follow the current point through the raw entries
  # Entry codes: 1 short, 2 junction (both start at an earlier entry's point), 4 x, 5 y, 14 patch.
  set patches {}
  set x 0
  set y 0
  set points {}
  set entries [$wire length]
  for {set index 0} {$index < $entries} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    set data [$wire getData $index]
    switch -- $opcode {
      1 -
      2 {
        lassign [lindex $points $data] x y
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      14 {
        set corners [list $x $y $x $y]
        set offsets [list $data {*}[lmap next {1 2 3} {$wire getData [expr {$index + $next}]}]]
        lassign [lmap corner $corners offset $offsets {expr {$corner + $offset}}] x1 y1 x2 y2
        set layer [lindex $layers [llength $patches]]
        lappend patches [list box $layer $x1 $y1 $x2 $y2]
      }
    }
    lappend points [list $x $y]
  }
  if {[llength $patches] != [llength $layers]} {
    error "wire_patches: [llength $patches] patches in the entries of [[$wire getNet] getName],\
      [llength $layers] from the decoder"
  }
  return $patches
}

# The shapes of a net's wire: layer or via, then the box or the via's origin, patches included
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  return [concat $shapes [wire_patches $wire]]
}

# The faults of a detailed-route report, each as the list of nets that it names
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
        lappend names $name
      }
      lappend faults $names
    }
  }
  close $report
  return $faults
}
