#!/usr/bin/env bash
# Checks of every landing; prints one line a check and a closing count.
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

# signoff exits 0 on PARTIAL and OPEN too, so the verdict line is read as well
signoff_check() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# Each check runs in the background with its log; wait_for collects them.
declare -A pids
declare -A starts
run_check() {
  local name=$1
  shift
  starts[$name]=$SECONDS
  "$@" > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}

passed=0
failed=0
failures=()
wait_for() {
  local name
  for name in "$@"; do
    if wait "${pids[$name]}"; then
      passed=$((passed + 1))
      echo "PASS  $name ($((SECONDS - starts[$name])) s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name ($((SECONDS - starts[$name])) s), see $out/$name.log"
      tail -n 25 "$out/$name.log" | sed 's/^/      /'
    fi
  done
}

# Each sign-off target makes every file that its runs name before they start
# (a dry run of make, so it takes seconds)
run_check signoff-inputs make check-signoff-inputs
wait_for signoff-inputs

# Patched copies of releases 1.1 and 1.3, which the ECOs' benches and
# synthesis read
run_check eco-sources make eco-sources test-mode-sources
wait_for eco-sources

# Function checks of both levels (the bench passes, so coverage and
# mutants too), beside the flow
for level in rename_tile rename_top; do
  run_check "$level.function" signoff_check "$out/$level.function.verdict" \
    signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff/$level.function"
done

# The ECO's bench on both patches
run_check rename_top_eco.bench signoff_check "$out/rename_top_eco.bench.verdict" \
  signoff/rename_top_eco.toml --only lock,design,bench -j 4 --out "$out/signoff/rename_top_eco.bench"

# The bench of 1.3 with its test of TEST
run_check rename_top_test_mode.bench signoff_check "$out/rename_top_test_mode.bench.verdict" \
  signoff/rename_top_test_mode.toml --only lock,design,bench -j 4 --out "$out/signoff/rename_top_test_mode.bench"

# The locked bench of 1.1 on the tile in place in the patched top
run_check rename_tile_vt.bench signoff_check "$out/rename_tile_vt.bench.verdict" \
  signoff/rename_tile_vt.toml --only lock,design,bench -j 4 --out "$out/signoff/rename_tile_vt.bench"

# The ring node's own test
run_check ring-node bash tests/ring_node/run.sh

# Flow at full size through detailed routing and GDS at both levels
run_check layout bash -c 'make build/synth/rename_tile.v build/synth/rename_top.v && make layout'

# Synthesis of the patched tops, proved equal to the patched RTL
run_check eco-synthesis make build/eco/synth/rename_top.equiv build/test_mode/synth/rename_top.equiv
wait_for layout eco-synthesis

# The ECO stage on the routed top, with its GDS and views
run_check eco make eco

# Constraints and taps on the placed levels
for level in rename_tile rename_top; do
  run_check "$level.early" signoff_check "$out/$level.early.verdict" \
    signoff/$level.toml --early build/$level/2_place.def -j 2 --out "$out/signoff/$level.early"
done
wait_for eco

# Threshold-voltage recovery of release 1.2, the tile and its views first,
# then the top
run_check vt make vt
wait_for vt

# The ECO of release 1.3 on the recovered top, with its GDS and views
run_check test-mode make test-mode
wait_for test-mode

# Floorplan and scan targets, the routed levels with the ECO's top and the
# recovered pair, and equivalence of each level's last netlist with its RTL
# One make runs them all, since two at once would race on the stage stamps.
run_check checks make -j 3 check-layout check-route equivalence check-route-eco equivalence-eco \
  check-route-vt equivalence-vt check-route-test-mode equivalence-test-mode

wait_for ring-node checks rename_tile.early rename_top.early \
  rename_tile.function rename_top.function rename_top_eco.bench rename_tile_vt.bench rename_top_test_mode.bench

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
