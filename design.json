{
  "top": "sundew_enc",
  "files": [
    "rtl/enc_pkg.sv",
    "rtl/enc_pipe_pkg.sv",
    "rtl/enc_clock_gate.sv",
    "rtl/enc_stage_reg.sv",
    "rtl/enc_input_reg.sv",
    "rtl/enc_input_check.sv",
    "rtl/enc_skid_queue.sv",
    "rtl/enc_regfile_128x64.sv",
    "rtl/enc_tunnel_table.sv",
    "rtl/enc_plan.sv",
    "rtl/enc_frame_engine.sv",
    "rtl/enc_scheduler.sv",
    "rtl/enc_sram_256x128.sv",
    "rtl/enc_header_cache.sv",
    "rtl/enc_rotator.sv",
    "rtl/enc_header_build.sv",
    "rtl/enc_merge.sv",
    "rtl/enc_output.sv",
    "rtl/enc_axi_slave.sv",
    "rtl/enc_csr.sv",
    "rtl/enc_stats.sv",
    "rtl/enc_control.sv",
    "rtl/sundew_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sundew_enc_tb",
    "files": [
      "model/enc_model.sv",
      "tb/enc_tb_pkg.sv",
      "tb/sundew_enc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=frag_lanes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=followers",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=tables",
      "+test=set_df",
      "+test=illegal_profile"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/enc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sundew_enc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express bus with DMA on an FPGA (diploma thesis), sections 4.1.3, 4.1.5, 4.2.3 and 4.2.4"
    ]
  }
}