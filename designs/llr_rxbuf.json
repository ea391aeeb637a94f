{
  "top": "llr_rxbuf",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_manager.sv",
    "rtl/pfc_ctrl.sv",
    "rtl/sp_sched.sv",
    "rtl/rxbuf_slice.sv",
    "rtl/llr_rxbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llr_tb",
    "files": [
      "rtl/sram_256x32.sv",
      "rtl/reset_sync.sv",
      "rtl/descriptor_ring.sv",
      "rtl/replay_buffer.sv",
      "rtl/replay_ctrl.sv",
      "rtl/tx_scheduler.sv",
      "rtl/tx_framer.sv",
      "rtl/pause_timers.sv",
      "rtl/rx_checker.sv",
      "rtl/ack_gen.sv",
      "rtl/link_init.sv",
      "rtl/llr_channel.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_divider.sv",
      "rtl/station.sv",
      "rtl/retry_stats.sv",
      "rtl/axi_regs.sv",
      "rtl/init_tag_counter.sv",
      "rtl/llr_top.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_host_source.sv",
      "tb/llr_host_sink.sv",
      "tb/llr_far_end.sv",
      "tb/llr_pcs_monitor.sv",
      "tb/llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nack +release_to_head",
      "+test=xoff",
      "+test=mixed",
      "+test=hold_host_rx",
      "+test=lost_acknack",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=pause",
      "+test=drop_race",
      "+test=registers",
      "+test=init_race"
    ],
    "instance": "dut.u_rxbuf"
  },
  "spec": "doc/interface.rst",
  "model": "model/llr_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_rxbuf/setup.mk",
    "sdc": [
      "constraints/llr_rxbuf.sdc"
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