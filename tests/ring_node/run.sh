#!/usr/bin/env bash
# Build and run the ring node unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
node_rtl=${NODE_RTL:-$root/rtl/common/rn_ring_node.sv}
build=${BUILD_DIR:-$root/build/tests/ring_node}
mkdir -p "$build"

verilator --lint-only -Wall --top-module rn_ring_node "$node_rtl" "$root/rtl/common/rn_sync.sv"

verilator --binary --timing -j 2 --top-module tb_ring_node --Mdir "$build" -o tb_ring_node \
  "$here/tb_ring_node.sv" "$node_rtl" "$root/rtl/common/rn_sync.sv"

timeout 300 "$build/tb_ring_node" | tee "$build/sim.log"

if ! grep -Eq '^ring_node: [0-9]+ passed, 0 failed$' "$build/sim.log"; then
  echo "ring_node: no passing summary in $build/sim.log" >&2
  exit 1
fi
