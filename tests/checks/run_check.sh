#!/usr/bin/env bash
# Usage: tests/checks/run_check.sh CHECK DATABASE [VARIABLE=VALUE ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

check=$1
export VTX_CHECK_DB=$(realpath -m "$2")
shift 2
work=${VTX_CHECK_WORK:-$PWD/build/checks/orfs}

# The landscape's flow configuration and build, or a variant's
# (VTX_CHECK_CONFIG, VTX_CHECK_BUILD)
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/${VTX_CHECK_CONFIG:-flow/config.mk}" \
  VTX_BUILD="$PWD/${VTX_CHECK_BUILD:-build/flow}" WORK_HOME="$work" NUM_CORES=2 \
  run RUN_SCRIPT="$PWD/scripts/check_$check.tcl" RUN_LOG_NAME_STEM="${VTX_CHECK_LOG:-check_$check}" "$@"
