{
  "top": "mmvd_top",
  "files": [
    "rtl/mmvd_pkg.sv",
    "rtl/mmvd_sync.sv",
    "rtl/mmvd_reset_sync.sv",
    "rtl/mmvd_clock_gate.sv",
    "rtl/mmvd_sram_256x64.sv",
    "rtl/mmvd_sram_128x64.sv",
    "rtl/mmvd_skid.sv",
    "rtl/mmvd_desc_in.sv",
    "rtl/mmvd_fill_in.sv",
    "rtl/mmvd_org_in.sv",
    "rtl/mmvd_ring.sv",
    "rtl/mmvd_cfg_sync.sv",
    "rtl/mmvd_offset_gen.sv",
    "rtl/mmvd_seq.sv",
    "rtl/mmvd_fill_wr.sv",
    "rtl/mmvd_org_wr.sv",
    "rtl/mmvd_grant.sv",
    "rtl/mmvd_bank_arb.sv",
    "rtl/mmvd_rd_xbar.sv",
    "rtl/mmvd_hfilt.sv",
    "rtl/mmvd_vfilt.sv",
    "rtl/mmvd_biavg.sv",
    "rtl/mmvd_lane.sv",
    "rtl/mmvd_satd.sv",
    "rtl/mmvd_cost.sv",
    "rtl/mmvd_res_out.sv",
    "rtl/mmvd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mmvd_tb",
    "files": [
      "tb/mmvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +lanes=3 +timing",
      "+test=mix +case=mix",
      "+test=mix +case=range",
      "+test=stalls +case=mix +stall=30 +runahead +seed=3",
      "+test=stalls +case=horizontal +stall=25 +res_stall=40 +seed=4",
      "+test=ring +case=ring +seed=5 +refused_case=refused",
      "+test=reset_core +case=reset +seed=6",
      "+test=reset_ring +case=reset +seed=7",
      "+test=reset_min +case=reset +seed=8",
      "+test=xfer_core +case=reset +seed=9 +sweep_first=0 +sweep_last=72",
      "+test=xfer_update +case=reset +seed=10 +sweep_first=0 +sweep_last=175",
      "+test=xfer_ring +case=mix +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mmvd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bi16_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
