{
  "top": "khovsgol_sf",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/khovsgol_sf.sv",
    "rtl/sf_arbiter.sv",
    "rtl/sf_bist_access.sv",
    "rtl/sf_bus_port.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_decision.sv",
    "rtl/sf_defer_queue.sv",
    "rtl/sf_init_sweep.sv",
    "rtl/sf_plru_slice.sv",
    "rtl/sf_reg_cfg.sv",
    "rtl/sf_regfile.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_skid_queue.sv",
    "rtl/sf_snoop_queue.sv",
    "rtl/sf_sram_plru.sv",
    "rtl/sf_sram_way.sv",
    "rtl/sf_sync_bit.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_way_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "fsb0_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "fsb1_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fsb0_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fsb1_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "khovsgol_sf_tb",
    "files": [
      "tb/khovsgol_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=collisions",
      "+test=victims",
      "+test=completions",
      "+test=ecc",
      "+test=trackerfull",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=cases",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/khovsgol_sf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
