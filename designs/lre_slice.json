{
  "top": "lre_slice",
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
    "rtl/lre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lre_slice_tb",
    "files": [
      "tb/lre_tb_pkg.sv",
      "tb/lre_tb_stream_source.sv",
      "tb/lre_tb_stream_sink.sv",
      "tb/lre_tb_mac_rx.sv",
      "tb/lre_tb_mac_tx.sv",
      "tb/lre_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=prp +cases=prp_back_to_back,prp_trailers",
      "+test=errors +cases=one_word_runts,lost_cut_through,runts_while_delivering",
      "+test=table +cases=reuse,frames_behind_pending_copy,verdicts_across_mode_change",
      "+test=modes +cases=shares,s3,maximum_frames_both_ports,short_frames_after_maximum,short_frames_behind_maximum,interlink_behind_two_bursts,pass_through_at_mode_switch,uplink_lists_push_at_pop,pool_beside_cut_through,interlink_out_of_step",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reboot +cases=queues,skip,skip_step",
      "+test=returning +cases=interlink,insert,interlink_sizes,one_word_interlink,prp_interlink_gap,lsdu_after_mode_switch",
      "+test=simultaneous +cases=records,fast,long_cut,cut_stalls,fast_second_word",
      "+test=abort +cases=ring,order,mode_switch,queued_mode,ring_after_pick",
      "+test=xcheck +cases=rate,interlink_behind_forwards,cut_through_behind_interlink,il_up_behind_fast_writes,random_port_load",
      "+test=models"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lre_slice/config.mk",
    "sdc": [
      "flow/sdc/lre_slice.sdc"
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
  }
}
