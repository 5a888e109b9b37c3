{
  "top": "tgs",
  "files": [
    "build/eco/src/rtl/tgs_pkg.sv",
    "build/eco/src/rtl/tgs_sync.sv",
    "build/eco/src/rtl/tgs_reset_sync.sv",
    "build/eco/src/rtl/tgs_clock_gate.sv",
    "build/eco/src/rtl/tgs_sram_256x64.sv",
    "build/eco/src/rtl/tgs_sram_256x32.sv",
    "build/eco/src/rtl/tgs_sram_2p_256x32.sv",
    "build/eco/src/rtl/tgs_det_in.sv",
    "build/eco/src/rtl/tgs_csr.sv",
    "build/eco/src/rtl/tgs_frame.sv",
    "build/eco/src/rtl/tgs_trk_cdc.sv",
    "build/eco/src/rtl/tgs_bin.sv",
    "build/eco/src/rtl/tgs_fetch.sv",
    "build/eco/src/rtl/tgs_bank.sv",
    "build/eco/src/rtl/tgs_tags.sv",
    "build/eco/src/rtl/tgs_lane.sv",
    "build/eco/src/rtl/tgs_rank.sv",
    "build/eco/src/rtl/tgs_claim.sv",
    "build/eco/src/rtl/tgs_out.sv",
    "build/eco/src/rtl/tgs.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/eco/src/tb/tgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload +revision=1",
      "+test=backpressure +seed=2 +revision=1",
      "+test=registers,claim_latency,frame_end_gaps +seed=5",
      "+test=edges +seed=2 +revision=1",
      "+test=claims,retry_limit,spacing +revision=1",
      "+test=queue,displaced_count,limit_entries +revision=1",
      "+test=load_reset +seed=3",
      "+test=resets1 +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets2 +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random1 +seed=4 +revision=1",
      "+test=displaced_phases,limit_dense,limit_release +seed=7 +revision=1",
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
      "constraints/tgs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
