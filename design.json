{
  "top": "rtg",
  "files": [
    "rtl/rtg_pkg.sv",
    "rtl/rtg.sv",
    "rtl/rtg_clock_gate.sv",
    "rtl/rtg_control.sv",
    "rtl/rtg_event_queue.sv",
    "rtl/rtg_gbn.sv",
    "rtl/rtg_grant_queue.sv",
    "rtl/rtg_header.sv",
    "rtl/rtg_icrc.sv",
    "rtl/rtg_packet_builder.sv",
    "rtl/rtg_prbs.sv",
    "rtl/rtg_rate_bank.sv",
    "rtl/rtg_reciprocal.sv",
    "rtl/rtg_regs.sv",
    "rtl/rtg_reset_branch.sv",
    "rtl/rtg_rx_parser.sv",
    "rtl/rtg_scheduler.sv",
    "rtl/rtg_send_merge.sv",
    "rtl/rtg_skid_buffer.sv",
    "rtl/rtg_sram_128x64.sv",
    "rtl/rtg_state_port.sv",
    "rtl/rtg_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtg_tb",
    "files": [
      "tb/rtg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/prbs_vectors.txt",
      "tests/cases/tx_frame_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cnp",
      "+test=reaction",
      "+test=replay",
      "+test=backpressure",
      "+test=rxframes",
      "+test=registers",
      "+test=resets",
      "+test=overload",
      "+test=pacing",
      "+test=incast",
      "+test=grants"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtg_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rtg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beat_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
