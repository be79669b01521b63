{
  "top": "cpe_pair",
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
    "rtl/cpe_stripe.sv",
    "rtl/cpe_pair.sv"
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
    "port": "rst0_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpe_pair_tb",
    "files": [
      "tb/cpe_stripe_tb.sv",
      "tb/cpe_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pass +case=pair_dr1,pair_cout64,pair_layer2_groups",
      "+test=pass +case=pair_cout16,pair_cin32 +figure=row_cycles +figure_max=288",
      "+test=depth +case=pair_depth +egress_stall0=85",
      "+test=reset +case=pair_basic +verilator+rand+reset+2 +verilator+seed+3 +seed=3",
      "+test=dr6a +case=pair_basic",
      "+test=dr6b +case=pair_basic",
      "+test=pass +case=pair_dr1 +ingress_gaps=30 +egress_stall=50 +seed=4",
      "+test=pass +case=chain_cout12 +start_delay0=400",
      "+test=pass +case=chain_fused4,chain_config,pair_narrow_halo,pair_rate,chain_rate +row_rate=pair_rate,chain_rate",
      "+test=pass +case=chain_cout12 +ingress_gaps=20 +egress_stall=30 +egress_stall1=85 +starve=200 +seed=6",
      "+test=reset +case=chain_fused4 +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=pass +case=chain_config +ingress_gaps=90 +egress_stall1=98 +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "cpe_stripe",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pair_settings.tcl",
    "sdc": [
      "constraints/pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst1_n",
      "active": "low",
      "sync": false
    }
  ]
}
