{
  "top": "riverbed_cpc",
  "files": [
    "build/eco/order_src/rtl/sync_bit.sv",
    "build/eco/order_src/rtl/clock_gate.sv",
    "build/eco/order_src/rtl/sram_512x32.sv",
    "build/eco/order_src/rtl/sram_256x64.sv",
    "build/eco/order_src/rtl/spectrum_buffer.sv",
    "build/eco/order_src/rtl/track_sequencer.sv",
    "build/eco/order_src/rtl/phase_predictor.sv",
    "build/eco/order_src/rtl/cordic_rotate.sv",
    "build/eco/order_src/rtl/correlator.sv",
    "build/eco/order_src/rtl/track_align.sv",
    "build/eco/order_src/rtl/cordic_vector.sv",
    "build/eco/order_src/rtl/loop_filter.sv",
    "build/eco/order_src/rtl/quad_config.sv",
    "build/eco/order_src/rtl/antenna_quad.sv",
    "build/eco/order_src/rtl/sram_256x32.sv",
    "build/eco/order_src/rtl/reset_pipe.sv",
    "build/eco/order_src/rtl/snapshot_pipe.sv",
    "build/eco/order_src/rtl/symbol_sequencer.sv",
    "build/eco/order_src/rtl/cross_aiding.sv",
    "build/eco/order_src/rtl/combiner.sv",
    "build/eco/order_src/rtl/report_queue.sv",
    "build/eco/order_src/rtl/config_engine.sv",
    "build/eco/order_src/rtl/ahb_crossing.sv",
    "build/eco/order_src/rtl/ahb_slave.sv",
    "build/eco/order_src/rtl/riverbed_cpc.sv"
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
      "build/eco/order_src/model/riverbed_model.sv",
      "build/eco/order_src/tb/riverbed_tb.sv"
    ],
    "inc": [
      "build/eco/order_src/tb"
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
      "+test=enable +seed=8",
      "+test=queue_level +seed=9",
      "+test=reset_window +seed=10",
      "+test=pickup +seed=11",
      "+test=reset_cases +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/order_src/model/riverbed_model.sv",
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
      "build/eco/order_src/constraints/riverbed_cpc.func.sdc"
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
