# Sourced by the scripts that simulate the RTL with Icarus Verilog and the kit's cell and SRAM models
# (scripts/four_state.sh, scripts/core_reset.sh). The caller defines fail() and runs from the project's root.

# icarus_rtl_setup: checks the tools and the kit's models, and sets models (the kit's files), design_file
# (design.json, or VTX_DESIGN for a speed grade's description), rtl (its files in order) and period (its clk period).
icarus_rtl_setup() {
  local tool version model file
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
  local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  )
  for model in "${models[@]}"; do
    [ -f "$model" ] || fail "kit model $model not found"
  done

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
}

# icarus_compile OUTPUT TOP BENCH: compiles BENCH with the RTL and the models into OUTPUT (its log beside it as
# compile.log), with TOP.CLK_PERIOD set to the period. Icarus over-approximates the sensitivity of always_comb
# blocks with constant selects, and skips the kit's ifnone timing paths. Neither changes a zero-delay result, so
# only other messages stop the run.
icarus_compile() {
  local output=$1 top=$2 bench=$3 status unknown
  local log
  log=$(dirname "$output")/compile.log
  iverilog -g2012 -o "$output" -s "$top" -P"$top".CLK_PERIOD="$period" "$bench" "${rtl[@]}" "${models[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$log" | head -20
    fail "iverilog exited with $status (log in $log)"
  fi
  unknown=$(grep -v -e "sorry: constant selects in always_\* processes are not fully supported" \
                    -e "sorry: ifnone with an edge-sensitive path is not supported" "$log")
  if [ -n "$unknown" ]; then
    echo "$unknown" | head -20
    fail "iverilog reported messages that are not known to be harmless (log in $log)"
  fi
}
