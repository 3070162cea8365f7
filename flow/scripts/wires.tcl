# Wire signatures and shapes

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

# The shapes of a net's wire: layer or via, then the box or the via's origin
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
  return $shapes
}
