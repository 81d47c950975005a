{
  "top": "sanaga_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_config_pkg.sv",
    "rtl/fec_apb_regs.sv",
    "rtl/fec_apb_slave.sv",
    "rtl/fec_bank_sched.sv",
    "rtl/fec_bank_sched_repair.sv",
    "rtl/fec_bank_sched_solve.sv",
    "rtl/fec_bank_sched_zero.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_config_check.sv",
    "rtl/fec_config_core.sv",
    "rtl/fec_config_hold.sv",
    "rtl/fec_config_register.sv",
    "rtl/fec_egress.sv",
    "rtl/fec_gf_lane.sv",
    "rtl/fec_gf_scale.sv",
    "rtl/fec_ingress.sv",
    "rtl/fec_metal_revision.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_sequencer.sv",
    "rtl/fec_sequencer_fetch.sv",
    "rtl/fec_slice.sv",
    "rtl/fec_slice_accum.sv",
    "rtl/fec_slice_fifo.sv",
    "rtl/fec_sram_512x32.sv",
    "rtl/fec_sram_512x64.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_tuple_deg.sv",
    "rtl/fec_tuple_expand.sv",
    "rtl/fec_tuple_gen.sv",
    "rtl/fec_tuple_queue.sv",
    "rtl/fec_tuple_reduce.sv",
    "rtl/sanaga_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.533,
      "target_ns": 8.533
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sanaga_fec_tb",
    "files": [
      "tb/fec_tb_pkg.sv",
      "tb/fec_tb_apb_master.sv",
      "tb/fec_tb_source.sv",
      "tb/fec_tb_sink.sv",
      "tb/sanaga_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=sizes",
      "+test=small_k",
      "+test=burst",
      "+test=hazard",
      "+test=reencode",
      "+test=back_to_back",
      "+test=apb",
      "+test=preset_write",
      "+test=resets",
      "+test=tlast"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/encoder.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "fec_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sanaga_fec/config.mk",
    "sdc": [
      "constraints/sanaga_fec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_repair_cycles_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 6330"
    ]
  }
}
