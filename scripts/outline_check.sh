#!/bin/bash
# Holds a build's outline to the frozen one. DIE_AREA must be equal, and the
# build's core, the box of its rows, must be the frozen CORE_AREA taken in to
# whole sites and rows (VTX_SITE of the build).
# usage: scripts/outline_check.sh FROZEN BUILT
set -u
frozen=$1
built=$2
status=0
site=$(sed -n 's/^export VTX_SITE = //p' "$built" 2>/dev/null)
for name in CORE_AREA DIE_AREA; do
  a=$(sed -n "s/^export $name = //p" "$frozen" 2>/dev/null)
  b=$(sed -n "s/^export $name = //p" "$built" 2>/dev/null)
  if [ -z "$a" ] || [ -z "$b" ] || [ -z "$site" ]; then
    echo "FAIL $name: missing from $frozen or $built"
    status=1
    continue
  fi
  if [ "$name" = CORE_AREA ]; then
    a=$(echo "$a $site" | awk '{ w = $5; h = $6
      printf "%.2f %.2f %.2f %.2f", w * int($1 / w + 0.999999), h * int($2 / h + 0.999999), w * int($3 / w + 0.000001), h * int($4 / h + 0.000001) }')
  fi
  if [ "$a" != "$b" ]; then
    echo "FAIL $name: frozen gives '$a', this build has '$b'"
    status=1
  else
    echo "PASS $name: $b"
  fi
done
grep -E "^export VTX_(CELL|SRAM)_AREA = |^# starting utilization" "$built" | sed 's/^export //; s/^# //'
exit $status
