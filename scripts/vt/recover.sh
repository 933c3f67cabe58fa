#!/bin/bash
# Rounds of the threshold-voltage recovery of one level. Each round runs the
# stage from the start database, then times the whole block flat at SS and
# FF with the round's netlist in place. Cells that the flat guard names are
# held in the next round; the recovery ends when a round's flat guard names
# none.
#
# Environment: PNR and FLAT_PNR (the layout command for the stage and for
# each flat session), FLOW_DIR, LEVEL, BUILD, START,
# START_SPEF, SDC, CELL_TABLE, TILE_VIEWS at the top, and for flat timing
# TOP_SDC and the other level's NETLIST and SPEF (FLAT_TILE_* or FLAT_TOP_*).
set -euo pipefail

rounds=${ROUNDS:-4}
rm -rf "$BUILD/rounds"
mkdir -p "$BUILD/rounds"
: > "$BUILD/held.txt"

# Netlists and wires of the block, with the level's own given as arguments
flat_inputs() {
  if [ "$LEVEL" = rename_tile ]; then
    echo "TILE_NETLIST=$1 TILE_SPEF=$2 TOP_NETLIST=$FLAT_TOP_NETLIST TOP_SPEF=$FLAT_TOP_SPEF"
  else
    echo "TILE_NETLIST=$FLAT_TILE_NETLIST TILE_SPEF=$FLAT_TILE_SPEF TOP_NETLIST=$1 TOP_SPEF=$2"
  fi
}

# Runs the flat guard in every mode at SS and FF, side by side. Arguments:
# inputs, stem of the outputs, more variables.
flat_guard() {
  local pids=() mode corner
  for mode in func capture shift; do
    for corner in SS FF; do
      env $1 $3 SIGNOFF_MODE=$mode CORNER=$corner LEVEL=$LEVEL OUTPUT="$2_${mode}_$corner.txt" \
        $FLAT_PNR "$FLOW_DIR/vt_flat_guard.tcl" > "$2_${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  local failed=0 pid
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  grep -h '^flat guard' "$2"_*.log || true
  if [ $failed -ne 0 ]; then
    cp "$BUILD/vt_swaps.txt" "$BUILD/rounds/failed_swaps.txt" 2>/dev/null || true
    echo "vt: the flat guard failed, see $2_*.log"
    exit 1
  fi
}

start_netlist=$(dirname "$START")/6_final.v
flat_guard "$(flat_inputs "$start_netlist" "$START_SPEF")" "$BUILD/rounds/baseline" ""
cat "$BUILD"/rounds/baseline_*_*.txt > "$BUILD/rounds/baseline_all.txt"

for round in $(seq 1 "$rounds"); do
  log="$BUILD/rounds/stage_$round.log"
  if ! env HELD="$BUILD/held.txt" $PNR "$FLOW_DIR/vt_swap.tcl" > "$log" 2>&1; then
    tail -20 "$log"
    echo "vt: round $round of the stage failed, see $log"
    exit 1
  fi
  grep '^vt:' "$log"
  cp "$BUILD/vt_swaps.txt" "$BUILD/rounds/swaps_$round.txt"

  stem="$BUILD/rounds/flat_$round"
  flat_guard "$(flat_inputs "$BUILD/6_final.v" "$BUILD/6_final.spef")" "$stem" \
    "SWAPS=$BUILD/vt_swaps.txt BASELINE=$BUILD/rounds/baseline_all.txt GUARD_FILE=$BUILD/vt_guard.txt"
  new=$(cat "${stem}"_*_*.txt | sort -u | comm -23 - <(sort -u "$BUILD/held.txt") | wc -l)
  if [ "$new" -eq 0 ]; then
    echo "vt: round $round holds under flat timing, $(wc -l < "$BUILD/held.txt") cells held"
    exit 0
  fi
  cat "${stem}"_*_*.txt "$BUILD/held.txt" | sort -u > "$BUILD/held.txt.new"
  mv "$BUILD/held.txt.new" "$BUILD/held.txt"
  echo "vt: round $round: $new more cells held by the flat guard"
done
echo "vt: the flat guard still names cells after $rounds rounds"
exit 1
