{
  "top": "tgs",
  "files": [
    "build/rev2/src/rtl/tgs_pkg.sv",
    "build/rev2/src/rtl/tgs_sync.sv",
    "build/rev2/src/rtl/tgs_reset_sync.sv",
    "build/rev2/src/rtl/tgs_clock_gate.sv",
    "build/rev2/src/rtl/tgs_sram_256x64.sv",
    "build/rev2/src/rtl/tgs_sram_256x32.sv",
    "build/rev2/src/rtl/tgs_sram_2p_256x32.sv",
    "build/rev2/src/rtl/tgs_det_in.sv",
    "build/rev2/src/rtl/tgs_csr.sv",
    "build/rev2/src/rtl/tgs_frame.sv",
    "build/rev2/src/rtl/tgs_trk_cdc.sv",
    "build/rev2/src/rtl/tgs_bin.sv",
    "build/rev2/src/rtl/tgs_fetch.sv",
    "build/rev2/src/rtl/tgs_bank.sv",
    "build/rev2/src/rtl/tgs_tags.sv",
    "build/rev2/src/rtl/tgs_lane.sv",
    "build/rev2/src/rtl/tgs_rank.sv",
    "build/rev2/src/rtl/tgs_claim.sv",
    "build/rev2/src/rtl/tgs_out.sv",
    "build/rev2/src/rtl/tgs.sv"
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
      "build/rev2/src/tb/tgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev2/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload +revision=1",
      "+test=backpressure +seed=2 +revision=1",
      "+test=registers,claim_latency,frame_end_gaps +seed=5 +revision=2",
      "+test=edges,off_edges +seed=2 +revision=2",
      "+test=claims,retry_limit,spacing,off_claims,off_retry_limit,off_spacing +revision=2",
      "+test=queue,displaced_count,limit_entries,off_queue,off_displaced_count +revision=2",
      "+test=load_reset +seed=3",
      "+test=resets1 +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets2 +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random1,limit_frames +seed=4 +revision=2",
      "+test=displaced_phases,limit_dense,limit_release,limit_release_off,limit_entry +seed=7 +revision=2",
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
