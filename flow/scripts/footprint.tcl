# Keep-out, rows and pins

source $::env(OBS_FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Block the keep-out for cells and for routing below M6
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Start the rows beside the keep-out east of it
# Without rows there, neither taps nor rails are put in the keep-out. The row under the keep-out
# is cut too, because its top rail would straddle the keep-out edge and lose its vias there.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set skipped [expr {($keepout_x1 - $row_x + $spacing - 1) / $spacing}]
  set count [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {$row_x + $skipped * $spacing}] $row_y $orient HORIZONTAL $count $spacing
  }
  incr cut
}
puts "Keep-out $keepout um: blocked on M1 to M5, $cut rows cut"

# Place the pins
foreach {pin layer x y width height} $pin_plan {
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "Placed [expr {[llength $pin_plan] / 6}] pins"
