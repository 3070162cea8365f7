# Obs analyzer functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan off
# Functional mode runs with the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# Shared constraints
# The flow reads a copy of this file from its results folder, and names this folder in OBS_CONSTRAINTS_DIR.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(OBS_CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(OBS_CONSTRAINTS_DIR)
}
source [file join $constraints_dir common.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Observation input
set obs_inputs [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$core_outside -max 365 $obs_inputs
set_input_delay {*}$core_outside -min 0 $obs_inputs

# Reference inputs
set ref_inputs [get_ports {ref0_* ref1_*}]
set_input_delay {*}$core_outside -max 455 $ref_inputs
set_input_delay {*}$core_outside -min 0 $ref_inputs

# Error and coefficient streams
set ready_inputs [get_ports {err0_ready err1_ready coef_ready}]
set_input_delay {*}$core_outside -max 410 $ready_inputs
set_input_delay {*}$core_outside -min 0 $ready_inputs
set stream_outputs [get_ports {err0_valid err0_lin_* err0_imd_* err1_valid err1_lin_* err1_imd_* coef_valid coef_last coef_data[*]}]
set_output_delay {*}$core_outside -max 410 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, 40% of the period of their chain's clock
# Chain 15 is the ring chain, chains 0 to 14 are on the core clock.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 363.6 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 363.6 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
