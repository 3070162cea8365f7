# Banned cell replacement

# Read the database alone
# The variant's Liberty has no banned cell, and the timer crashes when a master it cannot see is
# swapped, so the swaps run on the database without the timer.
read_db $::env(RESULTS_DIR)/frozen.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the variant kit's list of banned cells
set list_file [open $::env(OBS_BANNED_CELLS)]
set banned [lsearch -all -inline -not [split [read $list_file] "\n"] ""]
close $list_file
if {[llength $banned] == 0} {
  error "replace_banned: the list $::env(OBS_BANNED_CELLS) names no cell"
}
puts "replace_banned: [llength $banned] banned cells in the variant kit"

# Find the like cell at x1 drive or above
# A banned name such as NAND2xp33_ASAP7_75t_R keeps its function and threshold voltage in the
# parts before and after the drive, so the replacement is the smallest drive of the same function,
# threshold voltage and pins that the variant still has.
proc like_cell {name banned} {
  if {![regexp {^(.*)x(p?[0-9]+)(_ASAP7_.*)$} $name -> function drive flavor]} {
    error "replace_banned: cannot read the drive of $name"
  }
  set old_pins [lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {[lsearch -exact $banned $candidate] >= 0} {
        continue
      }
      if {![regexp "^[string map {. \\.} $function]x(\[0-9\]+)(p(\[0-9\]+))?$flavor\$" $candidate -> whole - fraction]} {
        continue
      }
      set candidate_drive [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      if {$pins ne $old_pins || $candidate_drive < 1} {
        continue
      }
      if {$best eq "" || $candidate_drive < $best_drive} {
        set best $master
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}

# Replace every banned instance
set found 0
set replaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $banned $name] < 0} {
    continue
  }
  incr found
  set master [like_cell $name $banned]
  if {$master eq ""} {
    error "replace_banned: no cell of like function at x1 or above for [$inst getName] ($name)"
  }
  $inst swapMaster $master
  dict lappend replaced "$name to [$master getName]" [$inst getName]
}
puts "replace_banned: $found banned instances found in the frozen database"
dict for {change names} $replaced {
  puts "replace_banned: [llength $names] of $change"
}

# Legalize the replaced cells around the others
if {$found > 0} {
  set changed [concat {*}[dict values $replaced]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# Count again on the database
set left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
    incr left
  }
}
set report [open $::env(REPORTS_DIR)/5_3_eco_banned.txt w]
puts $report "banned cells in the variant kit      [llength $banned]"
puts $report "banned instances before replacement  $found"
puts $report "banned instances after replacement   $left"
close $report
if {$left != 0} {
  error "replace_banned: $left banned instances remain"
}

write_db $::env(RESULTS_DIR)/5_3_eco.odb
file copy -force $::env(RESULTS_DIR)/frozen.sdc $::env(RESULTS_DIR)/5_3_eco.sdc
