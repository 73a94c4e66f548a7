#!/usr/bin/env bash
# Metal-only trial of the spare cells on a copy of the final database, in a
# flow variant of its own, judged by sign-off's frozen check against the final
# database with the base layers kept. Nothing it writes is part of a release.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# A pattern of the register's name, since make would expand its dollar sign
register=${1:-'^u_regs\.config_split_width\\\[2\\\]'}
flow=build/flow
final=$flow/results/ihp-sg13g2/vtx/eco/6_final.odb
trial=$flow/results/ihp-sg13g2/vtx/trial
[ -f "$final" ] || { echo "SPARE-TRIAL FAIL: $final not found"; exit 1; }

# TRIAL DATABASE
rm -rf "$trial"
mkdir -p "$trial"
cp "$final" "$trial/6_0_trial_in.odb"
cp "${final%.odb}.sdc" "$trial/6_0_trial_in.sdc"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  VTX_BUILD="$root/$flow" FLOW_VARIANT=trial NUM_CORES=4 VTX_TRIAL_REGISTER="$register" \
  run RUN_SCRIPT="$root/runs/trials/spare_trial.tcl" RUN_LOG_NAME_STEM=6_trial

# FROZEN CHECK
mkdir -p build/trial
cat > build/trial/vtx_trial.toml << TOML
include = ["signoff/vtx.toml"]
name = "vtx-trial"

[frozen]
start = "$final"
keep = ["base_layers", "pins", "pin_order", "outline"]
TOML
signoff run build/trial/vtx_trial.toml -D variant=trial --only frozen --out build/signoff/trial
