{
  "top": "rename_tile",
  "files": ["rtl/rename_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "shift_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rename_tb",
    "instance": "dut.u_tile_0",
    "files": ["rtl/top/*.sv", "model/*.sv", "tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=directed", "+test=ring",
      "+test=reset_core,reset_ring", "+test=shift", "+test=checkpoints", "+test=mispredicts",
      "+test=branches,mixed", "+test=generation,meetings", "+test=restores,slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pnr/rename_tile.tcl", "sdc": ["flow/constraints/rename_tile.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["I-Class introduction, Decode and Register Renaming", "VROOM! overview, Registers and 4 Renaming Stage"]
  }
}
