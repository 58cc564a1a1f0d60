#!/usr/bin/env bash
# ============================================================================
# run.sh   Build the testbench once and run every test
# ============================================================================
# Usage: tb/run.sh [--four-state] [--random-start] [TEST...]
#   TEST is a test such as workload, or tests joined by commas as a run of
#   design.json lists them (camera_reset,reg_reset); all runs otherwise.
#   --four-state runs the named tests, or the registers test, in the
#   four-state simulator through tools/sim.sh instead of Verilator.
#   --random-start starts every Verilator run from random register values.
#   TB_BUILD sets the build folder (build/tb) and TB_JOBS the compile jobs (2).

set -uo pipefail

cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
period_ns=0.937
four_state=0
random_start=0
wanted=()

for arg in "$@"; do
  case $arg in
    --four-state)   four_state=1 ;;
    --random-start) random_start=1 ;;
    *)              wanted+=("$arg") ;;
  esac
done

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

{
  echo rtl/ccu_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/ccu_pkg.sv$'
  cat tb/ccu_tb.f
} > "$build/files.f"

for file in $(cat "$build/files.f"); do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs found in design.json"
  exit 1
fi

if [ ${#wanted[@]} -gt 0 ]; then
  selected=()
  for name in "${wanted[@]}"; do
    found=""
    for entry in "${runs[@]}"; do
      case " $entry " in
        *" +test=$name "*) found=$entry ;;
      esac
    done
    selected+=("${found:-+test=$name}")
  done
  runs=("${selected[@]}")
elif [ $four_state -eq 1 ]; then
  runs=("+test=registers")
fi

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

if [ $four_state -eq 1 ]; then
  passed=0
  failed=0
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/four_state_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    timeout 1800 tools/sim.sh "$build/files.f" ccu_tb 1 --timescale 1ns/1ps \
      $entry +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf "PASS  %-28s %6.1f s  (four-state)\n" "$name" "$seconds"
      passed=$((passed + 1))
    else
      printf "FAIL  %-28s %6.1f s  (four-state) %s\n" "$name" "$seconds" \
        "$(grep -m1 -E 'ERROR|BENCH FAIL|Error' "$log")"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

build_flags=()
run_flags=()
objects=$build/obj
suffix=""
if [ $random_start -eq 1 ]; then
  build_flags=(--x-assign unique --x-initial unique)
  run_flags=(+verilator+rand+reset+2)
  objects=$build/obj_random
  suffix=_random
fi

if ! nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module ccu_tb -j ${TB_JOBS:-2} "${build_flags[@]}" \
      --Mdir "$objects" -f "$build/files.f" -o ccu_tb > "$build/build$suffix.log" 2>&1; then
  grep -m5 -i error "$build/build$suffix.log"
  echo "build failed, see $build/build$suffix.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Verilator runs
# ----------------------------------------------------------------------------

passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}$suffix.log"
  seed_flag=()
  if [ $random_start -eq 1 ]; then
    seed_flag=(+verilator+seed+$((RANDOM + 1)))
  fi
  start=$(date +%s.%N)
  timeout 300 "$objects/ccu_tb" $entry "${run_flags[@]}" "${seed_flag[@]}" \
    +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS  %-28s %6.1f s  %s\n" "$name" "$seconds" "$figures"
    passed=$((passed + 1))
  else
    printf "FAIL  %-28s %6.1f s  %s\n" "$name" "$seconds" \
      "$(grep -m1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
