{
  "top": "slc_top",
  "files": ["rtl/common/*.v", "rtl/part/*.v", "rtl/top/*.v"],
  "inc": ["rtl", "rtl/part"],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "link_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "slc_tb",
    "files": ["tb/slc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=leak90", "+test=echo_range", "+test=first_block",
                 "+test=config", "+test=lookalike", "+test=out_hold +seed=3", "+test=slow_input",
                 "+test=stop_input", "+test=reset_core", "+test=reset_link", "+test=reset_both +seed=7"]
  },
  "spec": "doc/specification.rst",
  "model": "model/slc_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "slc_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/slc_top_func.sdc"]},
  "goal": {"figure": "bench_beam_rate_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
