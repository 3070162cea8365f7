# Slew of large nets: placement estimate against extraction
#
# For every net with 16 or more loads, the worst slew at its loads, first on the placement
# estimate of the platform's layer RC, then on extracted parasitics. One line a net:
# name, loads, estimated slew, extracted slew (ns).
#
# openroad -no_init -exit tools/slew_correlation.tcl, with the environment:
#   OBS_LIBS  Liberty files of one corner, separated by spaces
#   OBS_DB    routed database
#   OBS_SDC   mode constraints
#   OBS_SPEF  extracted parasitics of that database
#   OBS_OUT   output table
#   PLATFORM_DIR  the platform, for its layer RC

foreach lib $::env(OBS_LIBS) {
  read_liberty $lib
}
read_db $::env(OBS_DB)
read_sdc $::env(OBS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set nets {}
foreach net [get_nets -hierarchical *] {
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= 16} {
    lappend nets $net
  }
}
puts "slew_correlation: [llength $nets] nets with 16 or more loads"

estimate_parasitics -placement
set estimate {}
foreach net $nets {
  dict set estimate [get_full_name $net] [worst_load_slew $net]
}
read_spef $::env(OBS_SPEF)
set out [open $::env(OBS_OUT) w]
foreach net $nets {
  set name [get_full_name $net]
  puts $out [format "%s %d %.4f %.4f" $name [llength [get_pins -of_objects $net -filter "direction==input"]] \
    [dict get $estimate $name] [worst_load_slew $net]]
}
close $out
