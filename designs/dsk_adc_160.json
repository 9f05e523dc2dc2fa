{
  "top": "dsk_adc",
  "files": ["rtl/common/*.sv", "rtl/adc/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "link_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "angara_dsk_tb",
    "files": ["rtl/top/*.sv", "tb/dsk_model_pkg.sv", "tb/angara_dsk_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_adc0",
    "plusargs": ["+test=workload", "+test=skews", "+test=clamp", "+test=phase", "+test=linkstop", "+test=missed", "+test=ringreset", "+test=latency", "+test=resets", "+test=mbist", "+test=testmode", "+test=shortreset"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dsk_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dsk_adc/setup.tcl", "sdc": ["constraints/dsk_adc/func.sdc"]},
  "goal": {"figure": "bench_partition_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
