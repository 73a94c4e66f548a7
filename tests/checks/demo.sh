#!/usr/bin/env bash
# Usage: tests/checks/demo.sh [CASE ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/ihp-sg13g2/vtx/base
place_db=${VTX_DEMO_PLACE_DB:-build/flow/place.odb}
cts_db=${VTX_DEMO_CTS_DB:-$results/4_cts.odb}
demo=build/checks/demo
mkdir -p "$demo"
rm -f "$demo"/reference_*.log
grep -v VTX_CELL_AREA build/flow/outline.mk > "$demo/outline_without_cell_area.mk"

# CASES
# name | check | database | fault for break_db.tcl or - | failing item | make variables
cases=(
  "sram_moved | floorplan | $place_db | sram_moved | sram_row_error_um"
  "sram_flipped | floorplan | $place_db | sram_flipped | sram_orientation"
  "keepout_removed | floorplan | $place_db | keepout_removed | sram_keepout_um"
  "pin_moved | floorplan | $place_db | pin_moved | pins_track"
  "pin_wrong_layer | floorplan | $place_db | pin_wrong_layer | pins_edge_layer"
  "supply_cut | floorplan | $place_db | supply_cut | supply_pins_open"
  "chain_cut | floorplan | $place_db | chain_cut | scan_chain_3"
  "chain_wrong_domain | floorplan | $place_db | chain_wrong_domain | scan_chain_0"
  "chain_end_on_synchronizer | floorplan | $place_db | chain_end_on_synchronizer | scan_chain_ends_on_synchronizer"
  "outline_missing | floorplan | $place_db | - | starting_utilization | VTX_CHECK_OUTLINE=$PWD/$demo/outline_without_cell_area.mk"
  "routing_layer | floorplan | $place_db | - | routing_layers | MAX_ROUTING_LAYER=TopMetal1"
  "floorplan_no_database | floorplan | $demo/missing.odb | - | read_database"
  "clock_delay | clock | $cts_db | clock_delay | clk_skew_ns"
  "clock_no_database | clock | $demo/missing.odb | - | load"
  "hold_buffers | hold_share | $cts_db | hold_buffers | hold_share_pct"
  "delay_cells | hold_share | $cts_db | delay_cells | hold_share_pct"
  "hold_no_database | hold_share | $demo/missing.odb | - | read_database"
  "utilization_cells | utilization | $place_db | cells_added | standard_cells"
  "utilization_outline | utilization | $place_db | - | starting_utilization_pct | VTX_CHECK_OUTLINE=$PWD/$demo/outline_without_cell_area.mk"
  "utilization_no_database | utilization | $demo/missing.odb | - | read_database"
)

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  echo "${text%"${text##*[![:space:]]}"}"
}

# The item as the check reports it on the unbroken database
reference() {
  local check=$1 database=$2 expected=$3
  local log=$demo/reference_${check}_$(basename "$database" .odb).log
  if [ ! -f "$log" ]; then
    VTX_CHECK_LOG=reference_$check tests/checks/run_check.sh "$check" "$database" > "$log" 2>&1
  fi
  grep -m1 -E "^(PASS|FAIL) $expected " "$log"
}

shown=0
missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name check base fault expected variables <<< "$entry"
  name=$(trim "$name"); check=$(trim "$check"); base=$(trim "$base")
  fault=$(trim "$fault"); expected=$(trim "$expected"); variables=$(trim "${variables:-}")
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  log=$demo/$name.log
  database=$base
  if [ "$fault" != "-" ]; then
    if [ ! -f "$base" ]; then
      echo "demo $name: NOT SHOWN, no database $base"
      missed=$((missed + 1))
      continue
    fi
    database=$demo/$name.odb
    if ! VTX_BREAK=$fault VTX_BREAK_DB=$base VTX_BREAK_OUT=$database \
        openroad -exit -no_init -threads 2 -no_splash tests/checks/break_db.tcl > "$demo/$name.break.log" 2>&1; then
      echo "demo $name: NOT SHOWN, break_db.tcl failed (see $demo/$name.break.log)"
      missed=$((missed + 1))
      continue
    fi
  fi
  before=""
  if [ -f "$base" ]; then
    before=$(reference "$check" "$base" "$expected")
  fi
  VTX_CHECK_LOG=demo_$name tests/checks/run_check.sh "$check" "$database" $variables > "$log" 2>&1
  status=$?
  after=$(grep -m1 "^FAIL $expected " "$log")

  # Shown only when the fault itself turns the item into this failure
  if [ $status -ne 0 ] && [ -n "$after" ] && [ "$after" != "$before" ]; then
    echo "demo $name: check_$check exit $status, ${before:-no line} -> $after"
    shown=$((shown + 1))
  else
    echo "demo $name: NOT SHOWN, check_$check exit $status, ${before:-no line} -> ${after:-no FAIL $expected} (see $log)"
    missed=$((missed + 1))
  fi
done

echo "demos: $shown failed as expected, $missed not shown"
[ $missed -eq 0 ]
