#!/usr/bin/env bash
# rst_n while hresetn is low: the own bench tests/core_reset/vtx_core_reset_tb.sv on the RTL of design.json (or of
# VTX_DESIGN), with Icarus Verilog and the kit's models. Passes only on the bench's summary line with 0 errors.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CORE-RESET FAIL: $*"
  exit 1
}

[ "$#" -eq 0 ] || fail "no arguments are taken"

# TOOLS, MODELS AND RTL
source scripts/icarus_rtl.sh
icarus_rtl_setup
bench=tests/core_reset/vtx_core_reset_tb.sv
[ -f "$bench" ] || fail "$bench not found"
for file in tests/cases/core_reset.size.hex tests/cases/core_reset.tracks.hex tests/cases/core_reset.events.hex; do
  [ -f "$file" ] || fail "case file $file not found"
done

build=build/sim/core_reset
if [ "$design_file" != design.json ]; then
  build=$build-$(basename "$design_file" .json)
fi
rm -rf "$build"
mkdir -p "$build"

# COMPILE
icarus_compile "$build/core_reset.vvp" vtx_core_reset_tb "$bench"

# SIMULATE
timeout 120 vvp -n "$build/core_reset.vvp" > "$build/sim.log" 2>&1
status=$?
grep -e "^CORE-RESET" "$build/sim.log" | grep -v "^CORE-RESET END"
if [ "$status" -ne 0 ]; then
  fail "vvp exited with $status (log in $build/sim.log)"
fi
if grep -q "^CORE-RESET ERROR" "$build/sim.log"; then
  fail "the bench reported errors (log in $build/sim.log)"
fi
grep -q "^CORE-RESET END" "$build/sim.log" || fail "the simulation did not reach its end marker (log in $build/sim.log)"
grep -q "^CORE-RESET SUMMARY: 4 results, 0 errors$" "$build/sim.log" \
  || fail "no summary line with 4 results and 0 errors (log in $build/sim.log)"

echo "CORE-RESET PASS: rst_n under hresetn, the core used the reset values until the update, clk at $period ns"
