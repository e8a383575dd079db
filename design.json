{
  "top": "illampu_bf",
  "files": [
    "rtl/bf_pkg.sv",
    "rtl/bf_burst.sv",
    "rtl/bf_burst_energy.sv",
    "rtl/bf_burst_phase.sv",
    "rtl/bf_clkrst.sv",
    "rtl/bf_clock_gate.sv",
    "rtl/bf_clock_mux.sv",
    "rtl/bf_control.sv",
    "rtl/bf_covariance.sv",
    "rtl/bf_covariance_product.sv",
    "rtl/bf_covariance_saturate.sv",
    "rtl/bf_egress.sv",
    "rtl/bf_engine.sv",
    "rtl/bf_engine_basis.sv",
    "rtl/bf_engine_cmac.sv",
    "rtl/bf_engine_divider.sv",
    "rtl/bf_engine_grid.sv",
    "rtl/bf_engine_sine.sv",
    "rtl/bf_engine_spectrum.sv",
    "rtl/bf_engine_trig.sv",
    "rtl/bf_ingress.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_lane_product.sv",
    "rtl/bf_lane_round.sv",
    "rtl/bf_regs.sv",
    "rtl/bf_regs_command.sv",
    "rtl/bf_regs_crossing.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_scan_mux.sv",
    "rtl/bf_sequencer.sv",
    "rtl/bf_sram.sv",
    "rtl/bf_sync.sv",
    "rtl/illampu_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ais",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_vde",
      "period_ns": 9.765,
      "target_ns": 9.765
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "illampu_bf_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/bf_tb_apb.sv",
      "tb/bf_tb_west.sv",
      "tb/bf_tb_east.sv",
      "tb/illampu_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=ais",
      "+test=vde_gaps",
      "+test=plan_change",
      "+test=reset",
      "+test=reset_offsets",
      "+test=apb",
      "+test=engine_clusters",
      "+test=engine_cases",
      "+test=engine_swap",
      "+test=engine_fullscale",
      "+test=weight_stream"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/illampu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ais.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}