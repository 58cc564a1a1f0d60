#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh   No unknown control output after reset
# ============================================================================
# Usage: scripts/check_four_state.sh [--replace FILE] [--seed N]
#
# The design is DESIGN_JSON, else design.json.
# --replace FILE takes a changed copy of one RTL file in place of the file of
# the same name, to show that the check fails on a bad design.

set -uo pipefail
cd "$(dirname "$0")/.."

replace=""
seed=1
while (( $# > 0 )); do
  case $1 in
    --replace) replace=$2; shift 2 ;;
    --seed)    seed=$2;    shift 2 ;;
    *)         echo "check_four_state: unknown option $1" >&2; exit 2 ;;
  esac
done

work=build/four_state
mkdir -p "$work"
log=$work/sim.log

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "FOUR-STATE FAIL: $design has no file list"; exit 1; }
rtl_dir=$(dirname "$(grep -m1 '/ccu.sv$' <<< "$rtl")")

if [[ -n $replace ]]; then
  [[ -f $replace ]] || { echo "FOUR-STATE FAIL: no file $replace"; exit 1; }
  name=$(basename "$replace")
  if grep -q "/$name\$" <<< "$rtl"; then
    rtl=$(sed "s|^.*/$name\$|$replace|" <<< "$rtl")
  else
    rtl=$(printf '%s\n%s' "$rtl" "$replace")
  fi
fi

# Submodules that design.json does not list are taken from rtl/
{
  echo tb/cells/ICGx1_ASAP7_75t_L.sv
  echo tb/ccu_sram_probe_pkg.sv
  echo tb/fakeram_256x64.sv
  echo "$rtl"
  echo tests/four_state/ccu_xcheck_tb.sv
  echo -y "$rtl_dir"
  echo +libext+.sv
} > "$work/files.f"

for file in $(grep -v '^[-+]' "$work/files.f"); do
  [[ -f $file ]] || { echo "FOUR-STATE FAIL: missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout 300 tools/sim.sh "$work/files.f" ccu_xcheck_tb "$seed" > "$log" 2>&1
status=$?

verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -1)
grep -E '  unknown |ERROR|error:' "$log" | head -20

if (( status == 0 )) && [[ $verdict == "FOUR-STATE PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
if [[ -z $verdict ]]; then
  tail -20 "$log"
  verdict="FOUR-STATE FAIL: the simulation ended without a verdict (exit $status)"
elif [[ $verdict == "FOUR-STATE PASS"* ]]; then
  verdict="FOUR-STATE FAIL: outputs known, but the simulator reported errors (exit $status)"
fi
echo "$verdict"
exit 1
