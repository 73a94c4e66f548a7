#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) fail "unknown option $1 (only --bad is known)" ;;
esac

# TOOLS, MODELS AND RTL
source scripts/icarus_rtl.sh
icarus_rtl_setup
bench=${VTX_FOUR_STATE_BENCH:-tests/four_state/vtx_four_state_tb.sv}
[ -f "$bench" ] || fail "$bench not found"

build=${VTX_SIM_BUILD:-build/sim}/four_state
if [ "$design_file" != design.json ]; then
  build=$build-$(basename "$design_file" .json)
fi
if [ "$bad" = 1 ]; then
  build=build/sim/four_state_bad
fi
rm -rf "$build"
mkdir -p "$build"

# INJECTED DEFECT
# The clear sweep's done flag loses its reset in a build copy of vtx_scan.sv,
# which is compiled in place of the original.
if [ "$bad" = 1 ]; then
  original=rtl/vtx_scan.sv
  copy=$build/vtx_scan.sv
  sed '/if (!rst_n) begin/,/end else/{/sweep_done <= 1.b0;/d}' "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    fail "the defect could not be injected into $original"
  fi
  echo "FOUR-STATE: defect injected, sweep_done has no reset in $copy"
  for i in "${!rtl[@]}"; do
    [ "${rtl[$i]}" = "$original" ] && rtl[$i]=$copy
  done
fi

# COMPILE
start=$SECONDS
icarus_compile "$build/four_state.vvp" vtx_four_state_tb "$bench"

# SIMULATE
timeout 120 vvp -n "$build/four_state.vvp" > "$build/sim.log" 2>&1
status=$?
grep -e "^FOUR-STATE" "$build/sim.log" | grep -v "^FOUR-STATE END"
seconds=$((SECONDS - start))
if [ "$status" -ne 0 ]; then
  fail "vvp exited with $status (log in $build/sim.log)"
fi
errors=$(sed -n 's/^FOUR-STATE \(SUMMARY\|STOPPED\):.* \([0-9][0-9]*\) errors$/\2/p' "$build/sim.log" | tail -1)
if grep -q "^FOUR-STATE ERROR" "$build/sim.log"; then
  fail "${errors:-some} errors after reset (log in $build/sim.log)"
fi
grep -q "^FOUR-STATE END" "$build/sim.log" || fail "the simulation did not reach its end marker (log in $build/sim.log)"
[ "$errors" = 0 ] || fail "no error count of 0 in the summary line (log in $build/sim.log)"

echo "FOUR-STATE PASS: no control output unknown after reset, clk at $period ns, ${seconds} s"
