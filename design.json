{
  "top": "obs_analyzer",
  "files": [
    "rtl/obs_pkg.sv",
    "rtl/obs_analyzer.sv",
    "rtl/obs_basis.sv",
    "rtl/obs_capture.sv",
    "rtl/obs_clock_gate.sv",
    "rtl/obs_coef_out.sv",
    "rtl/obs_ctrl_core.sv",
    "rtl/obs_demux.sv",
    "rtl/obs_demux_band.sv",
    "rtl/obs_engine_peak.sv",
    "rtl/obs_engine_sat_add.sv",
    "rtl/obs_engine_update.sv",
    "rtl/obs_halfband_h1.sv",
    "rtl/obs_halfband_h2.sv",
    "rtl/obs_handshake_receive.sv",
    "rtl/obs_handshake_send.sv",
    "rtl/obs_mac_engine.sv",
    "rtl/obs_mac_lane.sv",
    "rtl/obs_nco_table.sv",
    "rtl/obs_products.sv",
    "rtl/obs_reset_sync.sv",
    "rtl/obs_ring_node.sv",
    "rtl/obs_rsqrt.sv",
    "rtl/obs_separation.sv",
    "rtl/obs_separation_product.sv",
    "rtl/obs_sequencer.sv",
    "rtl/obs_skid.sv",
    "rtl/obs_solver.sv",
    "rtl/obs_solver_multiply.sv",
    "rtl/obs_solver_scale.sv",
    "rtl/obs_sram_128x64.sv",
    "rtl/obs_sram_256x128.sv",
    "rtl/obs_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obs_analyzer_tb",
    "files": [
      "tb/obs_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=fullscale",
      "+test=commits +seed=3",
      "+test=resets +seed=4",
      "+test=reset_accumulate +seed=5",
      "+test=config_resets +seed=6",
      "+test=ring +seed=7",
      "+test=pivot",
      "+test=gap",
      "+test=model",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/obs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_budget_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
