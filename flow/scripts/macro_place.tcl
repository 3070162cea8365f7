# SRAM placement

source $::env(OBS_FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]

# Find each SRAM under its wrapper and place it as planned
foreach {wrapper left bottom orientation} $sram_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])$wrapper\[/.\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: expected one SRAM under $wrapper, found [llength $found]"
  }
  set sram [lindex $found 0]
  place_macro -macro_name [$sram getName] -location [list $left $bottom] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}
