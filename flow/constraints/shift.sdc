# Obs analyzer scan shift mode

# Clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan on
# The constant is held on the scan flip-flops' SE pins, not on the scan_en port. A 1 on a clock
# gate's test enable stops OpenSTA from passing the clock through the gate, which would leave every
# flip-flop behind the four unit gates unclocked and its scan hops untimed. The gates are open in
# shift mode either way. A netlist from before scan insertion has no SDFH cells, so this matches
# nothing there.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# Shared constraints
# The flow reads a copy of this file from its results folder, and names this folder in OBS_CONSTRAINTS_DIR.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(OBS_CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(OBS_CONSTRAINTS_DIR)
}
source [file join $constraints_dir common.sdc]

# Port budgets from the mean clock arrival, 4 ns on every port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports
# With the SE pins held, scan_en is timed only into the test enables of the clock gates, which are on
# clk, so it has no ring_clk delay. A ring_clk delay would meet the one-period bound of the crossings.
set core_inputs {obs_* ref0_* ref1_* err0_ready err1_ready coef_ready scan_en}
set core_outputs {err0_valid err0_lin_* err0_imd_* err1_valid err1_lin_* err1_imd_* coef_valid coef_last coef_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
