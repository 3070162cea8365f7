# Observation input registers

# Move the first register behind each observation pin to the pin's height, inside the west channel
# The observation budget leaves the register within 20 um of its pin, which timing-driven placement
# does not hold: it pulls the register around capture 0 towards the capture logic. Detailed
# placement legalizes the moved registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [$block getDbUnitsPerMicron]
set moved 0
foreach port [$block getBTerms] {
  if {![regexp {^obs_(valid|i\[|q\[)} [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set pin [$port getBBox]
  set height [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set frontier [list [$port getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          $inst setLocation [expr {[$core xMin] + $inset}] [expr {$height - [$master getHeight] / 2}]
          incr moved
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
}
puts "Observation input registers: $moved moved beside their pins"
