{
  "top": "otley_rsr",
  "files": [
    "rtl/rsr_ahb_subordinate.v",
    "rtl/rsr_assembly.v",
    "rtl/rsr_channel.v",
    "rtl/rsr_channel_regs.v",
    "rtl/rsr_clock_gate.v",
    "rtl/rsr_compact_merge.v",
    "rtl/rsr_config_master.v",
    "rtl/rsr_context.v",
    "rtl/rsr_crc_data.v",
    "rtl/rsr_crc_unzero.v",
    "rtl/rsr_crc_zero.v",
    "rtl/rsr_dispatch.v",
    "rtl/rsr_dispatch_queue.v",
    "rtl/rsr_engine_slice.v",
    "rtl/rsr_fifo.v",
    "rtl/rsr_fifo_gated.v",
    "rtl/rsr_ingress.v",
    "rtl/rsr_injector.v",
    "rtl/rsr_publisher.v",
    "rtl/rsr_regs.v",
    "rtl/rsr_reset_sync.v",
    "rtl/rsr_rr_arbiter.v",
    "rtl/rsr_secded_correct.v",
    "rtl/rsr_secded_encode.v",
    "rtl/rsr_secded_syndrome.v",
    "rtl/rsr_sram_256x128.v",
    "rtl/rsr_sram_256x34.v",
    "rtl/rsr_sram_256x64.v",
    "rtl/rsr_staging.v",
    "rtl/rsr_staging_bank.v",
    "rtl/rsr_staging_check.v",
    "rtl/rsr_staging_encode.v",
    "rtl/rsr_sync.v",
    "rtl/rsr_xbar.v",
    "rtl/rsr_xbar_lane.v",
    "rtl/rsr_xbar_queue.v",
    "rtl/otley_rsr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "otley_rsr_tb",
    "files": [
      "model/rsr_model.sv",
      "tb/rsr_scoreboard.sv",
      "tb/otley_rsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=interleave",
      "+test=opens",
      "+test=header",
      "+test=ecc",
      "+test=accept",
      "+test=backpressure",
      "+test=main_reset",
      "+test=fabric_reset",
      "+test=unopened_hold",
      "+test=reset_read"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34",
    "rsr_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/otley_rsr.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
