{
  "top": "riverbed_cpc",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/spectrum_buffer.sv",
    "rtl/track_sequencer.sv",
    "rtl/phase_predictor.sv",
    "rtl/cordic_rotate.sv",
    "rtl/correlator.sv",
    "rtl/track_align.sv",
    "rtl/cordic_vector.sv",
    "rtl/loop_filter.sv",
    "rtl/quad_config.sv",
    "rtl/antenna_quad.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_pipe.sv",
    "rtl/snapshot_pipe.sv",
    "rtl/symbol_sequencer.sv",
    "rtl/cross_aiding.sv",
    "rtl/combiner.sv",
    "rtl/report_queue.sv",
    "rtl/config_engine.sv",
    "rtl/ahb_crossing.sv",
    "rtl/ahb_slave.sv",
    "rtl/riverbed_cpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riverbed_tb",
    "files": [
      "model/riverbed_model.sv",
      "tb/riverbed_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=3",
      "+test=tables +seed=4",
      "+test=drops +seed=5",
      "+test=backpressure +seed=6",
      "+test=errors +seed=7",
      "+test=enable +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/riverbed_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "antenna_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/riverbed_cpc/settings.tcl",
    "sdc": [
      "constraints/riverbed_cpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
