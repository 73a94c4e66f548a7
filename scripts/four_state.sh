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

# TOOLS AND MODELS
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven, so
# every cell model with a timing check would stay unknown.
for tool in iverilog vvp; do
  version=$("$tool" -V 2>&1 | sed -n '1s/.*version \([0-9][0-9]*\)\..*/\1/p')
  [ "${version:-0}" -ge 13 ] || fail "$(command -v "$tool") is version ${version:-unknown}, 13 or later is needed"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done
bench=${VTX_FOUR_STATE_BENCH:-tests/four_state/vtx_four_state_tb.sv}
[ -f "$bench" ] || fail "$bench not found"

# RTL IN THE ORDER OF design.json, or of VTX_DESIGN for a speed grade's
# description, and the core clock period of its first clock
design_file=${VTX_DESIGN:-design.json}
[ -f "$design_file" ] || fail "$design_file not found"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
  || fail "$design_file has no readable file list"
[ "${#rtl[@]}" -gt 0 ] || fail "$design_file lists no RTL files"
period=$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; assert clock["port"] == "clk"; print(clock["period_ns"])' "$design_file") \
  || fail "$design_file gives no period for clk as its first clock"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "RTL file $file not found"
done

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
iverilog -g2012 -o "$build/four_state.vvp" -s vtx_four_state_tb -Pvtx_four_state_tb.CLK_PERIOD="$period" "$bench" "${rtl[@]}" "${models[@]}" \
  > "$build/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | head -20
  fail "iverilog exited with $status (log in $build/compile.log)"
fi

# Icarus over-approximates the sensitivity of always_comb blocks with constant
# selects, and skips the kit's ifnone timing paths. Neither changes a zero-delay
# result, so only other messages stop the run.
unknown=$(grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
                  -e "sorry: ifnone with an edge-sensitive path is not supported" "$build/compile.log")
if [ -n "$unknown" ]; then
  echo "$unknown" | head -20
  fail "iverilog reported messages that are not known to be harmless (log in $build/compile.log)"
fi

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
