# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
set view_dir $::env(OBS_VIEW_DIR)
file mkdir $view_dir

# Read the extracted parasitics
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the constraints without the driving cell
# write_timing_model counts an input's driving cell into every arc, so the chip's own
# repeater would be counted twice. The view is written from a copy without it.
set sdc_dir $view_dir/sdc_$corner
file mkdir $sdc_dir
foreach name {common.sdc func.sdc} {
  set source [open $::env(OBS_CONSTRAINTS_DIR)/$name]
  set copy [open $sdc_dir/$name w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::env(OBS_CONSTRAINTS_DIR) $sdc_dir
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

# Write the timing model of this corner
# One corner is loaded per session, so the fast model cannot take slow delays.
write_timing_model -scene $corner -library_name obs_analyzer_$corner $view_dir/obs_analyzer_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/obs_analyzer.lef
}
