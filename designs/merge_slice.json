{
  "top": "merge_slice",
  "files": [
    "rtl/common/merge_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/slice/bank_sequencer.sv",
    "rtl/slice/bist_port.sv",
    "rtl/slice/crc32_beat.sv",
    "rtl/slice/drain_stream.sv",
    "rtl/slice/fill_stream.sv",
    "rtl/slice/flash_queues.sv",
    "rtl/slice/merge_slice.sv",
    "rtl/slice/merge_sram.sv",
    "rtl/slice/merge_stream.sv",
    "rtl/slice/slice_events.sv",
    "rtl/slice/stream_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "merge_tb",
    "files": [
      "rtl/common/merge_pkg.sv",
      "rtl/common/scan_lockup.sv",
      "rtl/top/completion.sv",
      "rtl/top/config_registers.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/dispatch_stage.sv",
      "rtl/top/event_stage.sv",
      "rtl/top/hazard_table.sv",
      "rtl/top/host_ingress.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/merge_top.sv",
      "rtl/top/tap_controller.sv",
      "tb/bench_settings.sv",
      "tb/merge_reference.sv",
      "tb/host_driver.sv",
      "tb/channel_model.sv",
      "tb/tap_driver.sv",
      "tb/port_monitor.sv",
      "tb/merge_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=reorder",
      "+test=crc",
      "+test=mbist +stuck_cell=1.2.183.41.7",
      "+test=reset_clk",
      "+test=reset_tck",
      "+test=reset_both",
      "+test=config",
      "+test=backpressure",
      "+test=fullunit",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/merge_slice.sdc"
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
