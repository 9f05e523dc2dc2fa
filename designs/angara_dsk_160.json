{
  "top": "angara_dsk",
  "files": ["rtl/common/*.sv", "rtl/adc/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "link0_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "link1_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "link2_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "link3_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "angara_dsk_tb",
    "files": ["tb/dsk_model_pkg.sv", "tb/angara_dsk_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=skews", "+test=clamp", "+test=phase", "+test=linkstop", "+test=missed", "+test=ringreset", "+test=latency", "+test=resets", "+test=mbist", "+test=testmode", "+test=shortreset"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dsk_model_pkg.sv",
  "macros": ["dsk_adc", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/angara_dsk/setup.tcl", "sdc": ["constraints/angara_dsk/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
