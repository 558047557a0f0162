{
  "top": "lre_top",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/lre_sram_256x64.sv",
    "rtl/lre_sram_512x64.sv",
    "rtl/lre_clock_gate.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_reset_sync.sv",
    "rtl/lre_dd_way.sv",
    "rtl/lre_dd_port.sv",
    "rtl/lre_dd_engine.sv",
    "rtl/lre_rx_parser.sv",
    "rtl/lre_q_pages.sv",
    "rtl/lre_q_class.sv",
    "rtl/lre_q_list.sv",
    "rtl/lre_q_pick.sv",
    "rtl/lre_q_reader.sv",
    "rtl/lre_q_writer.sv",
    "rtl/lre_queue.sv",
    "rtl/lre_tx.sv",
    "rtl/lre_il_up.sv",
    "rtl/lre_il_dn.sv",
    "rtl/lre_slice.sv",
    "rtl/lre_uplink_arb.sv",
    "rtl/lre_seq_counters.sv",
    "rtl/lre_stats.sv",
    "rtl/lre_regfile.sv",
    "rtl/lre_cdc_config.sv",
    "rtl/lre_cdc_stats.sv",
    "rtl/lre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lre_top_tb",
    "files": [
      "tb/lre_tb_pkg.sv",
      "tb/lre_tb_stream_source.sv",
      "tb/lre_tb_stream_sink.sv",
      "tb/lre_tb_mac_rx.sv",
      "tb/lre_tb_mac_tx.sv",
      "tb/lre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=prp",
      "+test=uplink",
      "+test=directed",
      "+test=uncommitted",
      "+test=fast_receive",
      "+test=drop_count",
      "+test=age_limit",
      "+test=xcheck +cases=il_up_behind_fast_writes,frames_behind_pending_copy",
      "+test=xcheck +cases=seq_load_at_take"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lre_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lre_top/config.mk",
    "sdc": [
      "flow/sdc/lre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEC 62439-3 (PRP and HSR)"
    ]
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
