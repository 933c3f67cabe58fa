{
  "top": "rename_top",
  "files": ["build/test_mode/src/rtl/rename_pkg.sv", "build/test_mode/src/rtl/common/*.sv",
    "build/test_mode/src/rtl/tile/*.sv", "build/test_mode/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rename_tb",
    "files": ["build/test_mode/src/model/*.sv", "build/test_mode/src/tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=directed", "+test=ring,test_mode",
      "+test=reset_core,reset_ring", "+test=shift", "+test=checkpoints", "+test=mispredicts",
      "+test=branches,mixed,dead_mix", "+test=generation,meetings,dead_restores", "+test=restores,slots,restore_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/test_mode/src/model/*.sv",
  "macros": ["rename_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/pnr/rename_top.tcl", "sdc": ["flow/constraints/rename_top.sdc"]},
  "goal": {"figure": "bench_renamed_per_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["I-Class introduction, Decode and Register Renaming", "VROOM! overview, Registers and 4 Renaming Stage"]
  }
}
