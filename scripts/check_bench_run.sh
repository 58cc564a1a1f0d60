#!/usr/bin/env bash
# ============================================================================
# check_bench_run.sh   Released testbench runs on a copy of the sources
# ============================================================================
# Usage: scripts/check_bench_run.sh --src DIR [--work DIR] [--runs LIST]
#
# DIR holds design.json, rtl/ and tb/. LIST is a run as design.json names it
# (camera_reset,reg_reset by default). The last line is BENCH RUN PASS or
# BENCH RUN FAIL, and only a pass exits 0.

set -uo pipefail
cd "$(dirname "$0")/.."

src=""
work=build/bench_run
runs=camera_reset,reg_reset
while (( $# > 0 )); do
  case $1 in
    --src)  src=$2;  shift 2 ;;
    --work) work=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *)      echo "BENCH RUN FAIL: unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "BENCH RUN FAIL: $*"
  exit 1
}

[[ -n $src ]] || fail "no --src given"
for item in design.json rtl tb/run.sh tb/ccu_tb.sv; do
  [[ -e $src/$item ]] || fail "missing $src/$item"
done
mkdir -p "$work" || fail "cannot make $work"
echo "check_bench_run: $runs on the RTL and testbench of $src"

# The runner works from the folder above its own, so its build folder is
# given as an absolute path.
log=$work/run.log
start=$(date +%s)
TB_BUILD=$(realpath "$work")/tb TB_JOBS=${TB_JOBS:-4} timeout 3600 "$src/tb/run.sh" "$runs" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL) ' "$log"
echo "check_bench_run: build and run took $seconds s, log $log"

summary=$(tail -n 1 "$log")
if (( status == 0 )) && [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "BENCH RUN PASS"
  exit 0
fi
if (( status == 124 )); then
  fail "the build and run timed out after $seconds s"
fi
first=$(grep -m1 -E '^FAIL ' "$log")
[[ -n $first ]] || { tail -5 "$log"; fail "no run result (exit $status)"; }
fail "$(sed -E 's/^FAIL +//; s/ +/ /g' <<< "$first")"
