{
  "top": "oab_top",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oab_tb",
    "files": ["model/oab_model.sv", "tb/oab_tb*.sv"],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=one_destination", "+test=fences", "+test=bypass",
                 "+test=power_cycle", "+test=regulator_drop", "+test=isolated", "+test=reset_clk",
                 "+test=reset_apb", "+test=bist", "+test=ack_errors", "+test=backpressure"]
  },
  "spec": "doc/specification.rst",
  "model": "model/oab_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256", "oab_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/oab_top/config.mk", "sdc": ["constraints/oab_top_func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
