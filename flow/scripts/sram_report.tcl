# SRAM clock and timing report

# Find the mean clock arrival of the registers that drive an SRAM
proc sram_register_mean {sram_name} {
  set inputs [get_pins -of_objects [get_cells $sram_name] -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_name $cell]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "sram_report: no registers drive $sram_name"
  }
  return [expr {$sum / $count}]
}

# Write one row an SRAM: lead, worst input hold and worst read setup
# The lead is the mean clock arrival of the input registers less the SRAM's own, at the slow corner.
proc report_sram_timing {file step} {
  set report [open $file a]
  puts $report "\nSRAMs after $step, ps"
  puts $report [format "%-28s %8s %8s %8s %12s %12s" SRAM registers clock lead "input hold" "read setup"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set mean [sram_register_mean $name]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set hold 1e9
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
    set paths [find_timing_paths -from [get_pins $name/clk] -path_delay max -corner slow \
      -group_path_count 1 -sort_by_slack]
    set setup [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-28s %8.1f %8.1f %8.1f %12.1f %12s" $name $mean $arrival \
      [expr {$mean - $arrival}] $hold [expr {$setup eq "none" ? $setup : [format %.1f $setup]}]]
  }
  close $report
}
