{
  "top": "l0tp_top",
  "files": [
    "rtl/common/l0tp_pkg.sv",
    "rtl/common/l0tp_clock_gate.sv",
    "rtl/common/l0tp_latch.sv",
    "rtl/common/l0tp_sram_512x64.sv",
    "rtl/common/l0tp_sync.sv",
    "rtl/part/l0tp_cfg_relay.sv",
    "rtl/part/l0tp_link.sv",
    "rtl/part/l0tp_link_parser.sv",
    "rtl/part/l0tp_part_frontier.sv",
    "rtl/part/l0tp_part_merge.sv",
    "rtl/part/l0tp_part_status.sv",
    "rtl/part/l0tp_scan.sv",
    "rtl/part/l0tp_time_buffer.sv",
    "rtl/part/l0tp_track_table.sv",
    "rtl/part/l0tp_window_matcher.sv",
    "rtl/part/l0tp_write_queue.sv",
    "rtl/part/l0tp_part.sv",
    "rtl/top/l0tp_bin_expand.sv",
    "rtl/top/l0tp_cfg_broadcast.sv",
    "rtl/top/l0tp_cfg_regs.sv",
    "rtl/top/l0tp_credit_queue.sv",
    "rtl/top/l0tp_event_store.sv",
    "rtl/top/l0tp_exp_cross.sv",
    "rtl/top/l0tp_exp_timer.sv",
    "rtl/top/l0tp_frame_map.sv",
    "rtl/top/l0tp_frontier.sv",
    "rtl/top/l0tp_mask_eval.sv",
    "rtl/top/l0tp_merge.sv",
    "rtl/top/l0tp_reset_sync.sv",
    "rtl/top/l0tp_search_track.sv",
    "rtl/top/l0tp_status_seq.sv",
    "rtl/top/l0tp_trig_build.sv",
    "rtl/top/l0tp_trig_fifo.sv",
    "rtl/top/l0tp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "exp_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "exp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l0tp_tb",
    "files": [
      "tb/l0tp_ref_model.sv",
      "tb/l0tp_scoreboard.sv",
      "tb/l0tp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 120,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=timeouts +seed=4",
      "+test=bursts +seed=5",
      "+test=fifo +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_exp +seed=8",
      "+test=overload +seed=9",
      "+test=boundary +seed=10",
      "+test=config +seed=11",
      "+test=limits +seed=12 +word1_gap_at_next"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l0tp_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "l0tp_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l0tp_top/config.mk",
    "sdc": [
      "constraints/l0tp_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
