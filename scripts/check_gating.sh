#!/usr/bin/env bash
# ============================================================================
# check_gating.sh   Macro clock gates against their chip enables
# ============================================================================
# Usage: scripts/check_gating.sh [--src DIR] [--netlist FILE] [--work DIR] [--seed N]
#
# DIR is a patched copy of the sources (build/gated/src), whose design.json
# gives the RTL and whose tb/ gives the macro model and stimulus packages.
# With --netlist the flat netlist runs on the kit's cell models in place of
# the RTL. The last line is GATING PASS or GATING FAIL, and only a pass
# exits 0.

set -uo pipefail
cd "$(dirname "$0")/.."

src=build/gated/src
netlist=""
work=""
seed=1
while (( $# > 0 )); do
  case $1 in
    --src)     src=$2;     shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work)    work=$2;    shift 2 ;;
    --seed)    seed=$2;    shift 2 ;;
    *)         echo "check_gating: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "GATING FAIL: $*"
  exit 1
}

if [[ -z $work ]]; then
  work=build/gating/rtl
  [[ -n $netlist ]] && work=build/gating/netlist
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[[ -f $src/design.json ]] || fail "no $src/design.json (run make gated-src)"
for file in ccu_sram_probe_pkg.sv fakeram_256x64.sv ccu_ref_pkg.sv ccu_stimulus_pkg.sv cells/ICGx1_ASAP7_75t_L.sv; do
  [[ -f $src/tb/$file ]] || fail "missing $src/tb/$file"
done

# The RTL is taken from the copy's own rtl/, in the order of its design.json.
rtl=$(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/rtl/" + os.path.basename(name))
' "$src") || fail "$src/design.json has no file list"
if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || fail "no netlist $netlist"
  echo "check_gating: netlist $netlist"
else
  for file in $rtl; do
    [[ -f $file ]] || fail "missing $file"
  done
  echo "check_gating: RTL of $src"
fi

# ----------------------------------------------------------------------------
# Macro pins of the target
# ----------------------------------------------------------------------------

# The same order as the testbench's macro table
macros=()
for copy in 0 1; do
  for bank in 0 1 2 3; do
    macros+=("c${copy}_l0b${bank}_lo" "c${copy}_l0b${bank}_hi")
  done
  macros+=("c${copy}_l1b0" "c${copy}_l1b1" "c${copy}_l23")
done

# A flat netlist names each macro with one escaped identifier.
if [[ -n $netlist ]]; then
  for name in "${macros[@]}"; do
    grep -qF "fakeram_256x64 \\u_mem.u_sram_$name.u_macro " "$netlist" \
      || fail "no macro u_mem.u_sram_$name.u_macro in $netlist"
  done
fi

pins=$work/gating_pins.svh
{
  index=0
  for name in "${macros[@]}"; do
    if [[ -n $netlist ]]; then
      path="dut.\\u_mem.u_sram_$name.u_macro "
    else
      path="dut.u_mem.u_sram_$name.u_macro"
    fi
    echo "assign pin_clk[$index]  = $path.clk;"
    echo "assign pin_ce[$index]   = $path.ce_in;"
    echo "assign pin_we[$index]   = $path.we_in;"
    echo "assign pin_addr[$index] = $path.addr_in;"
    index=$((index + 1))
  done

  echo "function automatic void name_pins();"
  index=0
  for name in "${macros[@]}"; do
    echo "  pin_path[$index] = \"u_sram_$name\";"
    index=$((index + 1))
  done
  echo "endfunction"
} > "$pins"

# ----------------------------------------------------------------------------
# Cell models of the netlist
# ----------------------------------------------------------------------------

cells=()
if [[ -n $netlist ]]; then
  message=$(scripts/cell_models.sh "$work/cells") || fail "$message"
  mapfile -t cells < <(ls "$work/cells/"*.v)
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
  echo "+incdir+$work"
  if [[ -n $netlist ]]; then
    printf '%s\n' "${cells[@]}"
  else
    echo "$src/tb/cells/ICGx1_ASAP7_75t_L.sv"
  fi
  echo "$src/tb/ccu_sram_probe_pkg.sv"
  echo "$src/tb/fakeram_256x64.sv"
  if [[ -n $netlist ]]; then
    echo "$netlist"
  else
    echo "$rtl"
  fi
  echo "$src/tb/ccu_ref_pkg.sv"
  echo "$src/tb/ccu_stimulus_pkg.sv"
  echo tests/gating/ccu_gating_tb.sv
} > "$work/files.f"

log=$work/sim.log
start=$(date +%s)
timeout 600 tools/sim.sh "$work/files.f" ccu_gating_tb "$seed" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(cycle|cycles checked|gate|before the core reset|after the core reset|core reset|back-pressure)[ :]' "$log"
echo "check_gating: simulation took $seconds s, log $log"

verdict=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -1)
if (( status == 0 )) && [[ $verdict == "GATING PASS" ]]; then
  echo "$verdict"
  exit 0
fi
if [[ -z $verdict ]]; then
  tail -20 "$log"
  if (( status == 124 )); then
    verdict="GATING FAIL: the simulation timed out after $seconds s"
  else
    verdict="GATING FAIL: the simulation ended without a verdict (exit $status)"
  fi
elif [[ $verdict == "GATING PASS" ]]; then
  verdict="GATING FAIL: the testbench passed, but the simulator exited with $status"
fi
echo "$verdict"
exit 1
