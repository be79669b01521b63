{
  "top": "cpe_stripe",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_sram_256x32.sv",
    "rtl/cpe_sram_256x64.sv",
    "rtl/cpe_sram_2p_256x16.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_ingress.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_rowbuf.sv",
    "rtl/cpe_weight_store.sv",
    "rtl/cpe_halo_rx.sv",
    "rtl/cpe_halo_tx.sv",
    "rtl/cpe_act_window.sv",
    "rtl/cpe_mac.sv",
    "rtl/cpe_mac_array.sv",
    "rtl/cpe_requant.sv",
    "rtl/cpe_pool.sv",
    "rtl/cpe_egress.sv",
    "rtl/cpe_stripe.sv"
  ],
  "inc": [
    "rtl"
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
      "+case=workload +figure=row_cycles +figure_max=288",
      "+case=cin1 +figure=cin1_row_cycles +figure_max=16",
      "+case=fused4,pool2,fused4_groups",
      "+case=cout32,limits",
      "+case=cin32_stream,tall,shifts",
      "+case=idle_pixels,config_mid,westmost,eastmost,narrow_halo",
      "+case=fused_rate,fused3_rate +row_rate",
      "+case=cin1 +bad_tag=12",
      "+case=cin1,pool2 +late_word=0:13",
      "+case=fused4,cout32,workload +credit_hold=300",
      "+case=fused4,pool2,config_mid +ingress_gaps=30 +egress_stall=50 +starve=300 +seed=5",
      "+case=cout32,fused4 +reset_at=i40,e30,e90,i70s +verilator+rand+reset+2 +verilator+seed+7 +seed=7"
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
