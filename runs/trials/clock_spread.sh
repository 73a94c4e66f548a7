#!/usr/bin/env bash
# Clock spread trial (run record 29) on the derivative's final database:
# the tree paths of the earliest and latest clk sinks, master swaps in the
# timer alone, and the ECO's early-leaf rule with make clock-check's script
# on the swapped copy. Nothing it writes is part of a build.
# Usage: runs/trials/clock_spread.sh [FINAL_ODB]   (default build/portrait/final.odb)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
db=$(realpath -m "${1:-$root/build/portrait/final.odb}")
out=$root/build/trial-clock-spread
mkdir -p "$out"
[ -f "$db" ] || { echo "clock_spread: no database $db" >&2; exit 1; }
run() {
  VTX_CHECK_DB=$1 VTX_ROOT_DIR=$root VTX_SWAPPED_DB=$out/swapped.odb \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/portrait/config.mk" \
    VTX_BUILD="$root/build/portrait" WORK_HOME="$out/orfs" NUM_CORES=4 \
    LAYER_PARASITICS_FILE="$root/flow/layer_rc.tcl" run RUN_SCRIPT=$2 RUN_LOG_NAME_STEM=$3 > "$out/$3.log" 2>&1
}
run "$db" "$root/runs/trials/clock_spread_paths.tcl" paths
run "$db" "$root/runs/trials/clock_spread_swaps.tcl" swaps
run "$db" "$root/runs/trials/clock_spread_rule.tcl" rule
# The swapped copy through the check, which fails on a miss
run "$out/swapped.odb" "$root/scripts/check_clock.tcl" check_swapped || true
for stem in paths swaps rule; do
  echo "== $stem"; sed -n '/^=== /,$p' "$out/$stem.log" | grep -v '^slew over' | cut -c1-240
done
echo "== check_swapped"; grep -E '^(PASS|FAIL|SUMMARY)' "$out/check_swapped.log"
