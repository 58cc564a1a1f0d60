#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh   Shift simulation through every scan chain
# ============================================================================
# Usage: scripts/check_scan_shift.sh [--netlist FILE] [--seed N]
#
# The netlist is SCAN_NETLIST, else build/ccu/3_place.v. A DEF is written out
# as Verilog first, and a missing .v is taken from the DEF beside it.

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/ccu/3_place.v}
seed=1
while (( $# > 0 )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --seed)    seed=$2;    shift 2 ;;
    *)         echo "check_scan_shift: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

work=build/scan_shift
mkdir -p "$work"
kit_lef=build/kit/asap7/lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if [[ ! -f $netlist && $netlist == *.v && -f ${netlist%.v}.def ]]; then
  netlist=${netlist%.v}.def
fi
[[ -f $netlist ]] || fail "no netlist $netlist"

if [[ $netlist == *.def ]]; then
  for lef in asap7_tech_1x_201209.lef asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef fakeram_256x64.lef; do
    [[ -f $kit_lef/$lef ]] || fail "no $kit_lef/$lef (run make kit)"
  done
  cat > "$work/write_netlist.tcl" <<EOF
read_lef $kit_lef/asap7_tech_1x_201209.lef
read_lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_lef/fakeram_256x64.lef
read_def $netlist
write_verilog $work/netlist.v
EOF
  rm -f "$work/netlist.v"
  openroad -exit -no_init -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "could not write $netlist as Verilog"; }
  netlist=$work/netlist.v
fi
echo "check_scan_shift: $netlist"

# ----------------------------------------------------------------------------
# Chains traced from the netlist
# ----------------------------------------------------------------------------

python3 scripts/check_scan_shift.py "$netlist" "$work/chains.args" || fail "the chains do not trace"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

message=$(scripts/cell_models.sh "$work/cells") || fail "$message"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
  ls "$work/cells/"*.v
  echo tb/ccu_sram_probe_pkg.sv
  echo tb/fakeram_256x64.sv
  echo "$netlist"
  echo tests/scan_shift/ccu_scan_shift_tb.sv
} > "$work/files.f"

log=$work/sim.log
timeout 600 tools/sim.sh "$work/files.f" ccu_scan_shift_tb "$seed" $(cat "$work/chains.args") > "$log" 2>&1
status=$?

grep -E '^chain |error' "$log" | head -40
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -1)
if (( status == 0 )) && [[ $verdict == "SCAN SHIFT PASS"* ]]; then
  echo "$verdict"
  exit 0
fi
[[ -n $verdict && $verdict != "SCAN SHIFT PASS"* ]] || { tail -20 "$log"; verdict="SCAN SHIFT FAIL: the simulation ended with exit $status"; }
echo "$verdict"
exit 1
