#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh   Netlists hold no withdrawn SRAM shape
# ============================================================================
set -uo pipefail

withdrawn=fakeram_256x128
macro=fakeram_256x64

if [[ $# -eq 0 ]]; then
  echo "usage: check_withdrawn.sh NETLIST..." >&2
  exit 2
fi

status=0
for netlist in "$@"; do
  if [[ ! -s $netlist ]]; then
    echo "FAIL $netlist: missing or empty" >&2
    status=1
    continue
  fi

  named=$(grep -c -- "$withdrawn" "$netlist")
  macros=$(grep -cE "^[[:space:]]*${macro}[[:space:]]+[^[:space:](]" "$netlist")

  # A netlist without the remaining macro is the wrong netlist, not a clean one
  if (( named > 0 )); then
    echo "FAIL $netlist: $named lines name $withdrawn" >&2
    grep -n -- "$withdrawn" "$netlist" | head -5 >&2
    status=1
  elif (( macros == 0 )); then
    echo "FAIL $netlist: no $macro instance" >&2
    status=1
  else
    echo "PASS $netlist: $macros $macro instances, no $withdrawn"
  fi
done
exit $status
