#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SRAM-USE FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"

# The macro model is the one that the bench step of the function check writes.
models=build/signoff/function/bench/models.sv
[ -f "$models" ] || fail "$models not found, run make function first"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no readable file list"
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json has no readable bench list"

# BUILD
build=build/sim/sram_use
rm -rf "$build"
mkdir -p "$build"
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --cc --main --exe --build -j 4 --prefix Vuse --top-module vtx_tb -o use \
  -Itb -Irtl "$models" "${rtl[@]}" scripts/sram_use_monitor.sv "${bench[@]}" > "$build/build.log" 2>&1 \
  || fail "verilator build failed (log in $build/build.log)"

# WORKLOAD RUN
timeout 300 "$build/obj/use" +verilator+seed+1 +test=workload +period_ns=7.128 > "$build/run.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "simulation exited with $status (log in $build/run.log)"
grep -q "^BENCH PASS" "$build/run.log" || fail "the workload run did not pass (log in $build/run.log)"

# TABLE
python3 - "$build/run.log" <<'PY' || exit 1
import re, sys
rows = {}
for line in open(sys.argv[1]):
    if line.startswith("SRAM_USE "):
        fields = line.split()
        values = dict(zip(fields[2::2], map(int, fields[3::2])))
        rows[fields[1]] = values
names = [f"g_bank[{k}].u_bank.g_buffer[{b}].u_sram" for k in range(4) for b in range(2)]
keys = ["cycles", "reads", "writes", "reads_unused", "writes_overwritten", "writes_unchanged"]
missing = [n for n in names if n not in rows or any(k not in rows[n] for k in keys)]
if missing or any(rows[n]["cycles"] == 0 for n in names):
    print("SRAM-USE FAIL: counters missing or empty for " + ", ".join(missing or names))
    sys.exit(1)
print(f"{'sram':40} {'A_MEN':>6} {'A_REN':>6} {'A_WEN':>6} {'B_MEN':>6} {'B_REN':>6} {'B_WEN':>6}"
      f" {'read unused':>16} {'write overwritten':>18} {'write unchanged':>16}")
for n in names:
    r = rows[n]
    c = r["cycles"]
    a, w = r["reads"] / c, r["writes"] / c
    print(f"{n:40} {a:6.3f} {a:6.3f} {0:6.3f} {w:6.3f} {0:6.3f} {w:6.3f}"
          f" {r['reads_unused']:8d} {r['reads_unused'] / c:7.4f}"
          f" {r['writes_overwritten']:9d} {r['writes_overwritten'] / c:8.4f}"
          f" {r['writes_unchanged']:8d} {r['writes_unchanged'] / c:7.4f}")
print(f"SRAM-USE PASS: 8 SRAMs, {rows[names[0]]['cycles']} cycles")
PY
