{
  "top": "rsr_channel",
  "files": [
    "rtl/rsr_assembly.v",
    "rtl/rsr_channel_regs.v",
    "rtl/rsr_clock_gate.v",
    "rtl/rsr_compact_merge.v",
    "rtl/rsr_context.v",
    "rtl/rsr_crc_data.v",
    "rtl/rsr_crc_unzero.v",
    "rtl/rsr_crc_zero.v",
    "rtl/rsr_fifo.v",
    "rtl/rsr_fifo_gated.v",
    "rtl/rsr_ingress.v",
    "rtl/rsr_injector.v",
    "rtl/rsr_publisher.v",
    "rtl/rsr_reset_sync.v",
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
    "rtl/rsr_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsr_channel_tb",
    "files": [
      "model/rsr_model.sv",
      "tb/rsr_scoreboard.sv",
      "tb/rsr_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=interleave",
      "+test=opens",
      "+test=ecc",
      "+test=reset",
      "+test=feedthrough",
      "+test=req_stall",
      "+test=limit_record",
      "+test=fix_stall",
      "+test=empty_jobs",
      "+test=held_beats"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rsr_channel.sdc"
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
