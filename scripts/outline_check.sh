#!/bin/bash
# Holds a build's outline to the frozen one: the CORE_AREA and DIE_AREA lines
# of the two files must be equal, and each file must have both.
# usage: scripts/outline_check.sh FROZEN BUILT
set -u
frozen=$1
built=$2
status=0
for name in CORE_AREA DIE_AREA; do
  a=$(grep -E "^export $name = " "$frozen" 2>/dev/null)
  b=$(grep -E "^export $name = " "$built" 2>/dev/null)
  if [ -z "$a" ] || [ -z "$b" ]; then
    echo "FAIL $name: missing from $frozen or $built"
    status=1
  elif [ "$a" != "$b" ]; then
    echo "FAIL $name: frozen '${a#export }', this netlist gives '${b#export }'"
    status=1
  else
    echo "PASS $name: ${a#export }"
  fi
done
exit $status
