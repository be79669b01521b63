{
  "top": "cpe_stripe",
  "files": [
    "build/eco/rtl/cpe_pkg.sv",
    "build/eco/rtl/cpe_sram_256x32.sv",
    "build/eco/rtl/cpe_sram_256x64.sv",
    "build/eco/rtl/cpe_sram_2p_256x16.sv",
    "build/eco/rtl/cpe_clock_gate.sv",
    "build/eco/rtl/cpe_reset_sync.sv",
    "build/eco/rtl/cpe_ingress.sv",
    "build/eco/rtl/cpe_sequencer.sv",
    "build/eco/rtl/cpe_rowbuf.sv",
    "build/eco/rtl/cpe_weight_store.sv",
    "build/eco/rtl/cpe_halo_rx.sv",
    "build/eco/rtl/cpe_halo_tx.sv",
    "build/eco/rtl/cpe_act_window.sv",
    "build/eco/rtl/cpe_mac.sv",
    "build/eco/rtl/cpe_mac_array.sv",
    "build/eco/rtl/cpe_requant.sv",
    "build/eco/rtl/cpe_pool.sv",
    "build/eco/rtl/cpe_egress.sv",
    "build/eco/rtl/cpe_stripe.sv"
  ],
  "inc": [
    "build/eco/rtl"
  ],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpe_stripe_tb",
    "files": [
      "tb/cpe_stripe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figure=row_cycles +figure_max=288 +cases=tests/cases/eco",
      "+case=cin1 +figure=cin1_row_cycles +figure_max=16 +cases=tests/cases/eco",
      "+case=fused4,pool2,fused4_groups +cases=tests/cases/eco",
      "+case=cout32,limits +cases=tests/cases/eco",
      "+case=cin32_stream,tall,shifts +cases=tests/cases/eco",
      "+case=idle_pixels,config_mid,westmost,eastmost +cases=tests/cases/eco",
      "+case=cin1 +bad_tag=12 +cases=tests/cases/eco",
      "+case=cin1,pool2 +late_word=0:13 +cases=tests/cases/eco",
      "+case=fused4,cout32,workload +credit_hold=150 +cases=tests/cases/eco",
      "+case=fused4,pool2,config_mid +ingress_gaps=30 +egress_stall=50 +starve=300 +seed=5 +cases=tests/cases/eco",
      "+case=cout32,fused4 +reset_at=i40,e30,e90,i70s +verilator+rand+reset+2 +verilator+seed+7 +seed=7 +cases=tests/cases/eco",
      "+case=top_last_channel,top_unused_lane,top_layer3,top_cleared,top_held +egress_stall=90 +seed=11 +cases=tests/cases/eco"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
