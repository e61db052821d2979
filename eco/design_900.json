{
  "top": "melanite_btb",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "melanite_btb_tb",
    "files": ["build/eco/src/sim/btb_macro_fault_pkg.sv", "build/eco/src/model/btb_ref_pkg.sv", "build/eco/src/tb/melanite_btb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=half", "+test=redirect +also=way_all", "+test=override +also=way_each", "+test=update", "+test=reset +also=way_reset,reset_edge", "+test=mbist +also=mbist_probe", "+test=ring", "+test=window", "+test=mixed +seed=1 +also=way_inflight", "+test=mixed +overlap +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/btb_ref_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_prediction_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["BTB-X: A Storage-Effective BTB Organization for Servers (Asheim, Grot, Kumar), sections V-A and V-B"]}
}
