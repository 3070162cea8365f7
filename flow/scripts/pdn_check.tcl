# Supply check

set block [ord::get_db_block]

# Check the grid itself
# The tie cells that the floorplan step adds sit off their rows until placement,
# so the grid is checked without its instances here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Check that every SRAM supply stripe on M4 has a via from the M5 straps
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set srams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr srams
    set missing 0
    set stripes 0
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer stripe
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr stripes
      set reached 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$stripe xMax] && [$stripe xMin] < $x1 && $y0 < [$stripe yMax] && [$stripe yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr missing
      }
    }
    if {$missing} {
      error "pdn_check: $missing of $stripes $net stripes of [$inst getName] have no via from M5"
    }
  }
  puts "Supply $net: grid connected, every M4 stripe of the $srams SRAMs reached"
}
