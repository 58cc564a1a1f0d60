#!/usr/bin/env bash
# ============================================================================
# check_sram_latency.sh   SRAM read latency at the pyramid memory ports
# ============================================================================
# Usage: scripts/check_sram_latency.sh --src DIR [--work DIR] [--seed N]
#
# DIR is the repository root or a patched copy of the sources, such as
# build/gated/src. Its design.json gives the RTL, and its tb/ gives the
# clock gate cell, the macro probe and the macro model. The last line is
# SRAM LATENCY PASS or SRAM LATENCY FAIL, and only a pass exits 0.

set -uo pipefail
cd "$(dirname "$0")/.."

src=""
work=build/sram_latency/check
seed=1
while (( $# > 0 )); do
  case $1 in
    --src)  src=$2;  shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *)      echo "SRAM LATENCY FAIL: unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "SRAM LATENCY FAIL: $*"
  exit 1
}

[[ -n $src ]] || fail "no --src given"
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[[ -f $src/design.json ]] || fail "no $src/design.json"
for file in cells/ICGx1_ASAP7_75t_L.sv ccu_sram_probe_pkg.sv fakeram_256x64.sv; do
  [[ -f $src/tb/$file ]] || fail "missing $src/tb/$file"
done
bench=tests/sram_latency/ccu_pyramid_mem_tb.sv
[[ -f $bench ]] || fail "missing $bench"

# The unit's files are taken from the copy's own rtl/, in the order of its
# design.json, which names them from the root or from the copy.
rtl=$(python3 -c '
import json, os, sys
wanted = ["ccu_pkg.sv", "ccu_clock_gate.sv", "ccu_sram_256x64.sv", "ccu_pyramid_mem.sv"]
try:
    names = [os.path.basename(name) for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]
except (OSError, ValueError, KeyError, TypeError) as error:
    print("no file list, " + " ".join(str(error).split()))
    sys.exit(1)
missing = [name for name in wanted if name not in names]
if missing:
    print("no " + " ".join(missing) + " in the file list")
    sys.exit(1)
for name in names:
    if name in wanted:
        print(sys.argv[1] + "/rtl/" + name)
' "$src") || fail "$src/design.json: $rtl"
for file in $rtl; do
  [[ -f $file ]] || fail "missing $file"
done
echo "check_sram_latency: RTL of $src, seed $seed"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
  echo "$src/tb/cells/ICGx1_ASAP7_75t_L.sv"
  echo "$src/tb/ccu_sram_probe_pkg.sv"
  echo "$src/tb/fakeram_256x64.sv"
  echo "$rtl"
  echo "$bench"
} > "$work/files.f"

log=$work/sim.log
start=$(date +%s)
timeout 600 tools/sim.sh "$work/files.f" ccu_pyramid_mem_tb "$seed" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(reads|latency|checks) ' "$log"
echo "check_sram_latency: simulation took $seconds s, log $log"

verdict=$(grep -E '^SRAM LATENCY (PASS|FAIL)' "$log" | tail -1)
if (( status == 0 )) && [[ $verdict == "SRAM LATENCY PASS" ]]; then
  echo "$verdict"
  exit 0
fi
if [[ -z $verdict ]]; then
  tail -20 "$log"
  if (( status == 124 )); then
    verdict="SRAM LATENCY FAIL: the simulation timed out after $seconds s"
  else
    verdict="SRAM LATENCY FAIL: the simulation ended without a verdict (exit $status)"
  fi
elif [[ $verdict == "SRAM LATENCY PASS" ]]; then
  verdict="SRAM LATENCY FAIL: the testbench passed, but the simulator exited with $status"
else
  grep -iE 'error' "$log" | grep -v '^SRAM LATENCY' | head -8
fi
echo "$verdict"
exit 1
