#!/usr/bin/env bash
# Release run of the recovered tile and the top of 1.3 from committed files
set -u -o pipefail

cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
stages=$out/stages.txt
: > "$stages"
echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')" > "$out/commit.txt"
echo "started $(date -u '+%Y-%m-%d %H:%M:%S UTC')" >> "$out/commit.txt"

# Each stage logs to its own file and adds a line with its exit status and
# duration to stages.txt.
declare -A pids
declare -A starts
failed=()
start_stage() {
  local name=$1
  shift
  starts[$name]=$(date +%s)
  echo "$(date -u '+%H:%M:%S') start $name"
  "$@" > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}

wait_stage() {
  local name status
  for name in "$@"; do
    wait "${pids[$name]}"
    status=$?
    printf '%-16s %-5s %6d s\n' "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" \
      $(( $(date +%s) - starts[$name] )) | tee -a "$stages"
    [ $status -eq 0 ] || failed+=("$name")
  done
}

# signoff exits 0 on OPEN and PARTIAL too, so the verdict line is read as well
signoff_release() {
  local level=$1
  signoff run signoff/$level.toml --release -j 6 --out build/signoff/$level | tee "$out/$level.verdict"
  local status=$?
  [ $status -eq 0 ] || return 1
  tail -n 1 "$out/$level.verdict" | grep -q '^SIGNOFF PASS'
}

# Both levels from the RTL
start_stage layout bash -c 'make build/synth/rename_tile.v build/synth/rename_top.v && make layout'
wait_stage layout
[ ${#failed[@]} -eq 0 ] || { echo "release: the layout failed, nothing else was run"; exit 1; }

# The ECO on the routed top, with the patched synthesis and both proofs
start_stage eco bash -c 'make eco-sources && make eco equivalence-eco'
wait_stage eco
[ ${#failed[@]} -eq 0 ] || { echo "release: the ECO failed, nothing else was run"; exit 1; }

# The threshold-voltage recovery of the tile and then the top, their views
# and the proofs of both netlists
start_stage vt bash -c 'make vt && make equivalence-vt'
wait_stage vt
[ ${#failed[@]} -eq 0 ] || { echo "release: the recovery failed, nothing else was run"; exit 1; }

# The ECO of 1.3 on the recovered top, with its synthesis and both proofs
start_stage test-mode bash -c 'make test-mode-sources && make test-mode equivalence-test-mode'
wait_stage test-mode
[ ${#failed[@]} -eq 0 ] || { echo "release: the ECO of 1.3 failed, nothing else was run"; exit 1; }

start_stage handoff make handoff
wait_stage handoff

# The tile's whole run beside the timing reports
start_stage tile.signoff signoff_release rename_tile_vt
start_stage reports make reports-test-mode
wait_stage reports tile.signoff

# The top's whole run, which reads the tile's report, beside the own checks
# and the netlist simulations of the pair
start_stage top.signoff signoff_release rename_top_test_mode
start_stage own-checks make own-checks-test-mode own-scan-clocks-test-mode
wait_stage own-checks
start_stage gatesim make gatesim-test-mode
wait_stage gatesim top.signoff

# The IR reports take the workload's power from both whole runs. The
# reports then join the hand-off, which is read back last.
start_stage reports-ir make reports-ir-test-mode
wait_stage reports-ir
start_stage handoff-reports make handoff-reports
wait_stage handoff-reports
start_stage check-handoff make check-handoff
wait_stage check-handoff

echo "ended $(date -u '+%Y-%m-%d %H:%M:%S UTC')" >> "$out/commit.txt"
echo
cat "$stages"
if [ ${#failed[@]} -gt 0 ]; then
  echo "release: FAIL (${failed[*]})"
  exit 1
fi
echo "release: PASS"
