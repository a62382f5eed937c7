{
  "top": "dte_encoder",
  "files": [
    "build/eco/src/rtl/common/dte_clock_gate.sv",
    "build/eco/src/rtl/encoder/dte_enc_delta.sv",
    "build/eco/src/rtl/encoder/dte_enc_fifo.sv",
    "build/eco/src/rtl/encoder/dte_enc_lookup.sv",
    "build/eco/src/rtl/encoder/dte_enc_packet.sv",
    "build/eco/src/rtl/encoder/dte_enc_port.sv",
    "build/eco/src/rtl/encoder/dte_enc_resync.sv",
    "build/eco/src/rtl/encoder/dte_enc_shadow.sv",
    "build/eco/src/rtl/encoder/dte_encoder.sv",
    "build/eco/src/rtl/encoder/dte_tag_ram.sv",
    "build/eco/src/rtl/encoder/dte_value_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "dte_tb",
    "files": [
      "build/eco/src/rtl/top/dte_counter.sv",
      "build/eco/src/rtl/top/dte_enable.sv",
      "build/eco/src/rtl/top/dte_funnel.sv",
      "build/eco/src/rtl/top/dte_merge.sv",
      "build/eco/src/rtl/top/dte_order_fifo.sv",
      "build/eco/src/rtl/top/dte_packer.sv",
      "build/eco/src/rtl/top/dte_reg_axi.sv",
      "build/eco/src/rtl/top/dte_reg_clk.sv",
      "build/eco/src/rtl/top/dte_reset.sv",
      "build/eco/src/rtl/top/dte_secded_correct.sv",
      "build/eco/src/rtl/top/dte_secded_enc.sv",
      "build/eco/src/rtl/top/dte_secded_syndrome.sv",
      "build/eco/src/rtl/top/dte_spine.sv",
      "build/eco/src/rtl/top/dte_spine_lane.sv",
      "build/eco/src/rtl/top/dte_tbuf.sv",
      "build/eco/src/rtl/top/dte_tbuf_bank.sv",
      "build/eco/src/rtl/top/dte_top.sv",
      "build/eco/src/tb/dte_model_pkg.sv",
      "build/eco/src/tb/dte_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tb/cases.txt",
      "build/eco/src/tests/cases/dr01_inv_bypass.ops",
      "build/eco/src/tests/cases/dr01_inv_bypass.pkts",
      "build/eco/src/tests/cases/dr23_same_word_stores.ops",
      "build/eco/src/tests/cases/dr23_same_word_stores.pkts",
      "build/eco/src/tests/cases/dr24_adjacent_words.ops",
      "build/eco/src/tests/cases/dr24_adjacent_words.pkts",
      "build/eco/src/tests/cases/dr25_alloc_bypass.ops",
      "build/eco/src/tests/cases/dr25_alloc_bypass.pkts",
      "build/eco/src/tests/cases/dr26_inv_landing.ops",
      "build/eco/src/tests/cases/dr26_inv_landing.pkts",
      "build/eco/src/tests/cases/dr27_outcomes.ops",
      "build/eco/src/tests/cases/dr27_outcomes.pkts",
      "build/eco/src/tests/cases/murphi_cancel_follower.ops",
      "build/eco/src/tests/cases/murphi_cancel_follower.pkts",
      "build/eco/src/tests/cases/murphi_drop_follower.ops",
      "build/eco/src/tests/cases/murphi_drop_follower.pkts",
      "build/eco/src/tests/cases/murphi_eviction.ops",
      "build/eco/src/tests/cases/murphi_eviction.pkts",
      "build/eco/src/tests/cases/murphi_following_writer.ops",
      "build/eco/src/tests/cases/murphi_following_writer.pkts",
      "build/eco/src/tests/cases/murphi_held_w.ops",
      "build/eco/src/tests/cases/murphi_held_w.pkts",
      "build/eco/src/tests/cases/murphi_hold_short.ops",
      "build/eco/src/tests/cases/murphi_hold_short.pkts",
      "build/eco/src/tests/cases/murphi_land_b4.ops",
      "build/eco/src/tests/cases/murphi_land_b4.pkts",
      "build/eco/src/tests/cases/murphi_landing_d.ops",
      "build/eco/src/tests/cases/murphi_landing_d.pkts",
      "build/eco/src/tests/cases/murphi_no_credit.ops",
      "build/eco/src/tests/cases/murphi_no_credit.pkts",
      "build/eco/src/tests/cases/murphi_no_d_word.ops",
      "build/eco/src/tests/cases/murphi_no_d_word.pkts",
      "build/eco/src/tests/cases/murphi_no_h_bypass.ops",
      "build/eco/src/tests/cases/murphi_no_h_bypass.pkts",
      "build/eco/src/tests/cases/murphi_no_line_clear.ops",
      "build/eco/src/tests/cases/murphi_no_line_clear.pkts",
      "build/eco/src/tests/cases/murphi_no_repl_bypass.ops",
      "build/eco/src/tests/cases/murphi_no_repl_bypass.pkts",
      "build/eco/src/tests/cases/murphi_order_land_b4.ops",
      "build/eco/src/tests/cases/murphi_order_land_b4.pkts",
      "build/eco/src/tests/cases/murphi_order_short.ops",
      "build/eco/src/tests/cases/murphi_order_short.pkts",
      "build/eco/src/tests/cases/murphi_order_tie_high.ops",
      "build/eco/src/tests/cases/murphi_order_tie_high.pkts",
      "build/eco/src/tests/cases/murphi_store_pair.ops",
      "build/eco/src/tests/cases/murphi_store_pair.pkts",
      "build/eco/src/tests/cases/murphi_two_halves.ops",
      "build/eco/src/tests/cases/murphi_two_halves.pkts",
      "build/eco/src/tests/cases/murphi_word64_match.ops",
      "build/eco/src/tests/cases/murphi_word64_match.pkts",
      "build/eco/src/tests/cases/random_mixed.ops",
      "build/eco/src/tests/cases/random_mixed.pkts",
      "build/eco/src/tests/cases/resync_empty_partial_load.ops",
      "build/eco/src/tests/cases/resync_empty_partial_load.pkts",
      "build/eco/src/tests/cases/resync_every_load.ops",
      "build/eco/src/tests/cases/resync_every_load.pkts",
      "build/eco/src/tests/cases/resync_no_bubble.ops",
      "build/eco/src/tests/cases/resync_no_bubble.pkts",
      "build/eco/src/tests/cases/resync_period_max.ops",
      "build/eco/src/tests/cases/resync_period_max.pkts",
      "build/eco/src/tests/cases/resync_restarts.ops",
      "build/eco/src/tests/cases/resync_restarts.pkts",
      "build/eco/src/tests/cases/rev2_store_h_bypass.ops",
      "build/eco/src/tests/cases/rev2_store_h_bypass.pkts"
    ],
    "seconds": 40,
    "instance": "dut.u_enc0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ordering",
      "+test=landing",
      "+test=credit",
      "+test=enable",
      "+test=ecc",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dte_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1g/dte_encoder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive ECC for Tailored Protection of Nanoscale Memory"
    ]
  }
}
