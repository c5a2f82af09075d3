{
  "top": "chindwin_pbch",
  "files": [
    "rtl/pbch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/select_tree.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/pbch_symbol.sv",
    "rtl/pbch_gold.sv",
    "rtl/pbch_dematch.sv",
    "rtl/pbch_softbits.sv",
    "rtl/pbch_bmu.sv",
    "rtl/pbch_acs.sv",
    "rtl/pbch_viterbi.sv",
    "rtl/pbch_crc16.sv",
    "rtl/pbch_delta_select.sv",
    "rtl/pbch_list.sv",
    "rtl/pbch_ring.sv",
    "rtl/pbch_cdc.sv",
    "rtl/pbch_seq.sv",
    "rtl/chindwin_pbch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chindwin_pbch_tb",
    "files": [
      "tb/chindwin_pbch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nbiot_offsets",
      "+test=ltem_offsets",
      "+test=fullscale",
      "+test=second_best",
      "+test=masks",
      "+test=registers",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_core +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pbch_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.212",
      "3GPP TS 36.211"
    ]
  }
}
