{
  "top": "beardfish_dec",
  "files": [
    "rtl/dec_icg.sv",
    "rtl/dec_sram.sv",
    "rtl/dec_sync.sv",
    "rtl/dec_rst_sync.sv",
    "rtl/dec_mac_lane.sv",
    "rtl/dec_mac_array.sv",
    "rtl/dec_ingress.sv",
    "rtl/dec_cic.sv",
    "rtl/dec_comp.sv",
    "rtl/dec_ctrn.sv",
    "rtl/dec_afifo.sv",
    "rtl/dec_out.sv",
    "rtl/beardfish_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "clk_link", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_link_n", "active": "low", "sync": false}],
  "bench": {
    "top": "beardfish_dec_tb",
    "files": ["tb/dec_model.sv", "tb/beardfish_dec_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=small +seed=1",
      "+test=gaps +seed=2",
      "+test=pchange +seed=3",
      "+test=backpressure +seed=4",
      "+test=config +seed=5",
      "+test=rst_core +seed=6 +points=14",
      "+test=rst_core +seed=20 +points=14",
      "+test=rst_link +seed=7",
      "+test=rst_both +seed=8 +points=14",
      "+test=rst_both +seed=21 +points=14",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dec_model.sv",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/beardfish_dec_func.sdc"]},
  "goal": {"figure": "bench_shot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
