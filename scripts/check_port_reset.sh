#!/usr/bin/env bash
# ============================================================================
# check_port_reset.sh   Port handshakes around resets in mid-traffic
# ============================================================================
# Usage: scripts/check_port_reset.sh --src DIR [--work DIR] [--seed N]
#
# DIR is a patched copy of the sources (build/gated/src for release 1.2,
# build/grade/src for release 1.3). Its design.json gives the RTL and the
# core clock period, and its tb/ gives the macro model and stimulus
# packages. The last line is PORT RESET PASS or PORT RESET FAIL, and only a
# pass exits 0.

set -uo pipefail
cd "$(dirname "$0")/.."

src=""
work=build/port_reset
seed=1
while (( $# > 0 )); do
  case $1 in
    --src)  src=$2;  shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *)      echo "PORT RESET FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "PORT RESET FAIL: $*"
  exit 1
}

[[ -n $src ]] || fail "no --src given"
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[[ -f $src/design.json ]] || fail "no $src/design.json"
for file in cells/ICGx1_ASAP7_75t_L.sv ccu_sram_probe_pkg.sv fakeram_256x64.sv ccu_ref_pkg.sv ccu_stimulus_pkg.sv; do
  [[ -f $src/tb/$file ]] || fail "missing $src/tb/$file"
done
bench=tests/port_reset/ccu_port_reset_tb.sv
[[ -f $bench ]] || fail "missing $bench"

# The RTL is taken from the copy's own rtl/, in the order of its design.json.
rtl=$(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/rtl/" + os.path.basename(name))
' "$src") || fail "$src/design.json has no file list"
for file in $rtl; do
  [[ -f $file ]] || fail "missing $file"
done

# The bench derives reg_clk from core_clk, so the copy must keep the ratio.
periods=$(python3 -c '
import json, sys
clocks = {c["port"]: round(c["period_ns"] * 1000) for c in json.load(open(sys.argv[1] + "/design.json"))["clocks"]}
print(clocks["core_clk"], clocks["reg_clk"])
' "$src") || fail "$src/design.json gives no core_clk and reg_clk periods"
read -r core_ps reg_ps <<< "$periods"
(( reg_ps == 2 * core_ps )) || fail "reg_clk is $reg_ps ps, not twice core_clk's $core_ps ps"
echo "check_port_reset: RTL of $src, core_clk $core_ps ps, reg_clk $reg_ps ps"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
  echo "$src/tb/cells/ICGx1_ASAP7_75t_L.sv"
  echo "$src/tb/ccu_sram_probe_pkg.sv"
  echo "$src/tb/fakeram_256x64.sv"
  echo "$rtl"
  echo "$src/tb/ccu_ref_pkg.sv"
  echo "$src/tb/ccu_stimulus_pkg.sv"
  echo "$bench"
} > "$work/files.f"

log=$work/sim.log
start=$(date +%s)
timeout 600 tools/sim.sh "$work/files.f" ccu_port_reset_tb "$seed" "+core_period_ps=$core_ps" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(resets|traffic|stream) ' "$log"
echo "check_port_reset: simulation took $seconds s, log $log"

verdict=$(grep -E '^PORT RESET (PASS|FAIL)' "$log" | tail -1)
if (( status == 0 )) && [[ $verdict == "PORT RESET PASS" ]]; then
  echo "$verdict"
  exit 0
fi
if [[ -z $verdict ]]; then
  tail -20 "$log"
  if (( status == 124 )); then
    verdict="PORT RESET FAIL: the simulation timed out after $seconds s"
  else
    verdict="PORT RESET FAIL: the simulation ended without a verdict (exit $status)"
  fi
elif [[ $verdict == "PORT RESET PASS" ]]; then
  verdict="PORT RESET FAIL: the testbench passed, but the simulator exited with $status"
fi
echo "$verdict"
exit 1
