# Meadowlark-OBS limits, from the specification

kind = "block"
kit = "asap7"

# twice the planned size of about 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.5

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# SRAM power for IR, estimates
[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram7_128x64 = 4.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["ref0_*", "ref1_*"]
modes = ["func"]
input_ns = [0.0, 0.455]

# the ready inputs come from the same DPD adapter as the streams
[[timing.port]]
name = ["err0_*", "err1_*", "coef_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the chip's repeater at the block edge
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# update time, first captured sample to last coefficient beat
[[goal]]
figure = "update_budget_ratio"
value = "bench_update_cycles / (160000 / bench_mac_lanes + 6000)"
max = 1.0

# outline fixed at RTL freeze: 274.320 x 171.450 um, 1.6:1
[[goal]]
figure = "die_area_um2"
min = 47032.0
max = 47032.3
