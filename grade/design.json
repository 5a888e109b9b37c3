{
  "top": "tgs",
  "files": [
    "rtl/tgs_pkg.sv",
    "rtl/tgs_sync.sv",
    "rtl/tgs_reset_sync.sv",
    "rtl/tgs_clock_gate.sv",
    "rtl/tgs_sram_256x64.sv",
    "rtl/tgs_sram_256x32.sv",
    "rtl/tgs_sram_2p_256x32.sv",
    "rtl/tgs_det_in.sv",
    "rtl/tgs_csr.sv",
    "rtl/tgs_frame.sv",
    "rtl/tgs_trk_cdc.sv",
    "rtl/tgs_bin.sv",
    "rtl/tgs_fetch.sv",
    "rtl/tgs_bank.sv",
    "rtl/tgs_tags.sv",
    "rtl/tgs_lane.sv",
    "rtl/tgs_rank.sv",
    "rtl/tgs_claim.sv",
    "rtl/tgs_out.sv",
    "rtl/tgs.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "clk_trk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_trk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgs_tb",
    "files": [
      "tb/tgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=edges +seed=2",
      "+test=claims",
      "+test=queue",
      "+test=load_reset +seed=3",
      "+test=resets1 +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets2 +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random1 +seed=4",
      "+test=claim_latency +seed=5",
      "+test=reset_race +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tgs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/tgs_180_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
