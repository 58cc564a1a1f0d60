#!/usr/bin/env bash
# ============================================================================
# withdrawn_macro.sh   One SRAM instance left on the withdrawn shape
# ============================================================================
set -euo pipefail

netlist=${1:-build/synth/ccu.v}

# First macro instance of the netlist
sed -i '0,/^\(\s*\)fakeram_256x64\(\s\)/s//\1fakeram_256x128\2/' "$netlist"

grep -qE '^\s*fakeram_256x128\s' "$netlist" || {
  echo "withdrawn_macro: no fakeram_256x64 instance in $netlist" >&2
  exit 1
}
