#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

bad=0
input=""
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -*) fail "unknown option $argument (only --bad is known)" ;;
    *)
      [ -z "$input" ] || fail "more than one netlist given"
      input=$argument
      ;;
  esac
done
[ -n "$input" ] || fail "no netlist given (scripts/scan_shift.sh [--bad] NETLIST.v or DATABASE.odb)"
[ -f "$input" ] || fail "$input not found"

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
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
for model in "$cells" "$primitives" "$sram" "$sram_core"; do
  [ -f "$model" ] || fail "kit model $model not found"
done
bench=tests/scan_shift/vtx_scan_shift_tb.sv
[ -f "$bench" ] || fail "$bench not found"

# VTX_SIM_BUILD gives another folder, for a second layout checked at the same time
build=${VTX_SIM_BUILD:-build/sim}/scan_shift
if [ "$bad" = 1 ]; then
  build=${build}_bad
fi
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# NETLIST
# A database is written out as NAME.v in the run's folder, NAME without the stage number
case "$input" in
  *.v)
    netlist=$input
    ;;
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    name=$(basename "$input" .odb)
    netlist=$build/${name#[0-9]_}.v
    echo "read_db {$input}; write_verilog -remove_cells {} {$netlist}" > "$build/write_netlist.tcl"
    openroad -no_init -no_splash -threads 2 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
      || fail "openroad could not write $netlist (log in $build/write_netlist.log)"
    [ -s "$netlist" ] || fail "openroad wrote no netlist (log in $build/write_netlist.log)"
    ;;
  *)
    fail "$input is neither a .v netlist nor an .odb database"
    ;;
esac
echo "SCAN-SHIFT: netlist $netlist"

# INJECTED DEFECT
if [ "$bad" = 1 ]; then
  python3 scripts/scan_chains.py "$netlist" --models "$cells" "$sram" --header "$build/chains.svh" \
    --break-copy "$build/broken.v" || fail "the defect could not be injected"
  netlist=$build/broken.v
fi

# CHAINS
python3 scripts/scan_chains.py "$netlist" --models "$cells" "$sram" --header "$build/chains.svh" \
  | tee "$build/chains.log"
structure=$?
[ -f "$build/chains.svh" ] || fail "the chains could not be traced (log in $build/chains.log)"

# MODELS WITH A CLOCK-TO-Q DELAY
# In the kit's models every cell has zero delay, so a flop that sits more clock
# stages down than the flop feeding its SCD takes the new value, and a bit is
# lost. The copy gives Q and Q_N of every flop and latch 0.1 ns.
delayed_cells=$build/sg13g2_stdcell_q_delay.v
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' "$cells" > "$delayed_cells"
outputs=$(grep -c -e "^\s*buf (Q, int_fwire_IQ);" -e "^\s*buf (Q_N, int_fwire_IQN);" "$cells")
delayed=$(grep -c "^\s*buf #0.1 (Q" "$delayed_cells")
[ "$outputs" -gt 0 ] && [ "$delayed" = "$outputs" ] \
  || fail "the clock-to-Q delay went into $delayed of $outputs flop and latch outputs"

# COMPILE
iverilog -g2012 -I "$build" -o "$build/scan_shift.vvp" -s vtx_scan_shift_tb \
  "$bench" "$netlist" "$delayed_cells" "$primitives" "$sram" "$sram_core" > "$build/compile.log" 2>&1
status=$?
unknown=$(grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$build/compile.log")
if [ "$status" -ne 0 ]; then
  echo "$unknown" | head -20
  fail "iverilog exited with $status (log in $build/compile.log)"
fi
if [ -n "$unknown" ]; then
  echo "$unknown" | head -20
  fail "iverilog reported messages other than the kit's ifnone paths (log in $build/compile.log)"
fi

# SHIFT
timeout 900 vvp -n "$build/scan_shift.vvp" > "$build/sim.log" 2>&1
status=$?
grep "^SCAN-SHIFT" "$build/sim.log" | grep -v "^SCAN-SHIFT END"
seconds=$((SECONDS - start))
[ "$status" -eq 0 ] || fail "vvp exited with $status (log in $build/sim.log)"
errors=$(sed -n 's/^SCAN-SHIFT \(SUMMARY\|STOPPED\):.* \([0-9][0-9]*\) errors$/\2/p' "$build/sim.log" | tail -1)
problems=()
[ "$structure" -eq 0 ] || problems+=("the chain structure is wrong (log in $build/chains.log)")
if grep -q "^SCAN-SHIFT ERROR" "$build/sim.log"; then
  problems+=("the shift failed on ${errors:-some} chains (log in $build/sim.log)")
elif ! grep -q "^SCAN-SHIFT END" "$build/sim.log"; then
  problems+=("the simulation did not reach its end marker (log in $build/sim.log)")
elif [ "$errors" != 0 ]; then
  problems+=("no error count of 0 in the summary line (log in $build/sim.log)")
fi
if [ "${#problems[@]}" -gt 0 ]; then
  fail "$(printf '%s, ' "${problems[@]}" | sed 's/, $//')"
fi

lengths=$(sed -n 's/^SCAN-SHIFT CHAIN [0-9]*: \([0-9]*\) flops.*/\1/p' "$build/chains.log" | paste -sd, - | sed 's/,/, /g')
echo "SCAN-SHIFT PASS: every chain shifts with its length ($lengths flops), ${seconds} s"
