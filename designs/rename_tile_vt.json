{
  "top": "rename_tile",
  "files": ["build/eco/src/rtl/rename_pkg.sv", "build/eco/src/rtl/common/*.sv", "build/eco/src/rtl/tile/*.sv"],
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
    "files": ["build/eco/src/rtl/top/*.sv", "build/eco/src/model/*.sv", "build/eco/src/tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=directed", "+test=ring",
      "+test=reset_core,reset_ring", "+test=shift", "+test=checkpoints", "+test=mispredicts",
      "+test=branches,mixed,dead_mix", "+test=generation,meetings,dead_restores", "+test=restores,slots,restore_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/*.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pnr/rename_tile.tcl", "sdc": ["flow/constraints/rename_tile.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["I-Class introduction, Decode and Register Renaming", "VROOM! overview, Registers and 4 Renaming Stage"]
  }
}
