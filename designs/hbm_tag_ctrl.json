{
  "top": "hbm_tag_ctrl",
  "files": [
    "rtl/tag_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/fifo_sync.sv",
    "rtl/lib/secded24_encode.sv",
    "rtl/lib/secded24_decode.sv",
    "rtl/lib/mem_bist_collar.sv",
    "rtl/lib/mem_tag_bank.sv",
    "rtl/lib/mem_table.sv",
    "rtl/lib/mem_log_bank.sv",
    "rtl/lib/handshake_src.sv",
    "rtl/lib/handshake_dst.sv",
    "rtl/partition/tag_core_pkg.sv",
    "rtl/partition/command_issue.sv",
    "rtl/partition/completion_input.sv",
    "rtl/partition/completion_tracker.sv",
    "rtl/partition/dirty_array.sv",
    "rtl/partition/event_queue.sv",
    "rtl/partition/init_sequencer.sv",
    "rtl/partition/issue_select.sv",
    "rtl/partition/merge_buffer.sv",
    "rtl/partition/op_sequencer.sv",
    "rtl/partition/poison_table.sv",
    "rtl/partition/priority_pick.sv",
    "rtl/partition/response_queue.sv",
    "rtl/partition/row_write.sv",
    "rtl/partition/tag_core.sv",
    "rtl/partition/tag_lookup.sv",
    "rtl/partition/tag_partition.sv",
    "rtl/partition/tag_verdict.sv",
    "rtl/partition/writeback_tracker.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/error_log.sv",
    "rtl/top/hbm_tag_ctrl.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/partition_port_stage.sv",
    "rtl/top/partition_status.sv",
    "rtl/top/request_distributor.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/stat_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbm_tag_ctrl_tb",
    "files": [
      "tb/hbm_tag_ctrl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/reference.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=reference",
      "+test=pipeline",
      "+test=poison",
      "+test=errors,firmware",
      "+test=registers",
      "+test=bist",
      "+test=resets",
      "+test=buckets,updates,writeback_order",
      "+test=ahb_transfers,backpressure",
      "+test=tap_reset,bist_during_op,bist_op_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tag_model.py",
  "macros": [
    "tag_partition",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hbm_tag_ctrl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_miss_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
