# Flow checks on a placed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OBS_CHECK_ODB)
set mode $::env(OBS_MODE)
puts "Flow checks on $::env(OBS_CHECK_ODB) in $mode mode"

# Read the committed constraints of the mode
# A constraint that matches nothing shows as an STA warning in this log, which make searches.
if {$mode eq "func"} {
  read_sdc $::env(OBS_FUNC_SDC)
} else {
  read_sdc $::env(OBS_SHIFT_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
set failures {}

# Unconstrained endpoints, unclocked registers and loops
# check_setup also lists the reset synchronizer inputs, which set_max_delay bounds, so an endpoint
# fails only when it has no setup slack at all. Every other listed item fails, in both modes.
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    puts $line
    if {![string match *unconstrained* $section]} {
      lappend failures $section
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string match *unconstrained* $section] && [string first / $name] >= 0
        && [get_property [get_pins $name] slack_max] < 1e20} {
      puts "  $name, bounded by set_max_delay"
    } else {
      puts "  $name"
      if {[string match *unconstrained* $section]} {
        lappend failures "unconstrained endpoint $name"
      }
    }
  }
}

# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "$name is turned to [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "$name_a overlaps $name_b"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supply grid
# The cells of a global placement are off their rows, so only the grid itself is checked here.
# The power grid stage checks the taps and SRAMs.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    lappend failures "$net has unconnected parts"
  }
}

# Verdict
foreach failure $failures {
  puts "FLOW CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Flow checks passed in $mode mode"
