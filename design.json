{
  "top": "witham_bts",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/capture_register.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/input_buffer.sv",
    "rtl/packet_decoder.sv",
    "rtl/bin_table.sv",
    "rtl/scheduler.sv",
    "rtl/list_walker.sv",
    "rtl/predictor_lane.sv",
    "rtl/lane_array.sv",
    "rtl/position_adder.sv",
    "rtl/output_register.sv",
    "rtl/return_bus.sv",
    "rtl/witham_bts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "witham_bts_tb",
    "files": [
      "tb/bts_model.sv",
      "tb/witham_bts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=rbus +seed=2",
      "+test=reset +seed=3",
      "+test=errors +seed=4",
      "+test=testmode +seed=5",
      "+test=lists +seed=6",
      "+test=hazards +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=reset +seed=11",
      "+test=arith +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bts_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/witham_bts_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wb_cycles_per_kparticle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
