# Keep-out clearance

# Move any cell that global placement left in the keep-out to its nearest open edge
# Buffers that timing-driven placement adds in its last pass can sit on the hard blockage
# until detailed placement. The keep-out is in the north-west corner, so cells leave east or south.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {[$box xMax] - [$cell xMin] < [$cell yMax] - [$box yMin]} {
      $inst setLocation [$box xMax] [$cell yMin]
    } else {
      $inst setLocation [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]
    }
    incr moved
  }
}
puts "Keep-out clearance: $moved cells moved out"
