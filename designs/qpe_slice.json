{
  "top": "qpe_slice",
  "files": [
    "rtl/lib/qpe_clock_gate.sv",
    "rtl/lib/qpe_sram_256x64.sv",
    "rtl/slice/qpe_ack_tracker.sv",
    "rtl/slice/qpe_completion_formatter.sv",
    "rtl/slice/qpe_context_cache.sv",
    "rtl/slice/qpe_event_queue.sv",
    "rtl/slice/qpe_fifo.sv",
    "rtl/slice/qpe_first_one.sv",
    "rtl/slice/qpe_free_list.sv",
    "rtl/slice/qpe_gated_reg.sv",
    "rtl/slice/qpe_pending_map.sv",
    "rtl/slice/qpe_post_ingress.sv",
    "rtl/slice/qpe_psn_after.sv",
    "rtl/slice/qpe_record_pool.sv",
    "rtl/slice/qpe_slice.sv",
    "rtl/slice/qpe_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1976,
      "target_ns": 1.1976
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qpe_tb",
    "files": [
      "rtl/lib/qpe_sram_2048x39.sv",
      "rtl/lib/qpe_sram_2p_128x64.sv",
      "rtl/lib/qpe_sync.sv",
      "rtl/top/qpe_doorbell_fifo.sv",
      "rtl/top/qpe_doorbell_read.sv",
      "rtl/top/qpe_doorbell_write.sv",
      "rtl/top/qpe_error_queue.sv",
      "rtl/top/qpe_error_record.sv",
      "rtl/top/qpe_event_decoder.sv",
      "rtl/top/qpe_gray_to_binary.sv",
      "rtl/top/qpe_lane_column.sv",
      "rtl/top/qpe_response_queue.sv",
      "rtl/top/qpe_top.sv",
      "tb/qpe_tb_pkg.sv",
      "tb/qpe_tb.sv",
      "tb/qpe_tb_scoreboard.sv",
      "tb/qpe_tb_writer.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=rates_walker",
      "+test=latency",
      "+test=flush",
      "+test=races_order",
      "+test=races_events",
      "+test=races_flow",
      "+test=pool",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_db_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qpe_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qpe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
