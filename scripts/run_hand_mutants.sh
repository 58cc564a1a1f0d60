#!/usr/bin/env bash
# ============================================================================
# run_hand_mutants.sh   A patched copy's testbench on hand-made mutants
# ============================================================================
# Usage: scripts/run_hand_mutants.sh [COPY...]
#   COPY is base or a mutant (m1, m2, ...), all of them by default. A mutant
#   is the patched copy with one patch of the mutant folder on top.
#   HAND_SOURCE sets the patched copy (build/eco1/src, from make eco-src),
#   HAND_PATCHES the mutant folder (tests/mutants_eco1), HAND_TOP the folder
#   of the copies (build/hand_mutants) and HAND_JOBS the copies built at a
#   time (2).

set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=${HAND_SOURCE:-build/eco1/src}
patch_dir=${HAND_PATCHES:-tests/mutants_eco1}
top=${HAND_TOP:-build/hand_mutants}
parallel=${HAND_JOBS:-2}
period_ns=0.937

if [ ! -f "$source_dir/design.json" ]; then
  echo "no patched copy in $source_dir, run its make target (eco-src, eco2-src) first"
  exit 1
fi

copies=("$@")
if [ ${#copies[@]} -eq 0 ]; then
  copies=(base)
  for patch_file in "$patch_dir"/m*.patch; do
    name=$(basename "$patch_file")
    copies+=("${name%%_*}")
  done
fi

mkdir -p "$top"

# ----------------------------------------------------------------------------
# One copy: sources, Verilator build, every run
# ----------------------------------------------------------------------------

judge_copy() {
  local name=$1
  local copy=$top/$name
  local result=$copy/result.txt
  local patch_file=""

  rm -rf "$copy"
  cp -r "$source_dir" "$copy"
  rm -f "$copy/stamp"
  mkdir -p "$copy/logs"

  if [ "$name" != base ]; then
    patch_file=$(ls "$patch_dir/${name}"_*.patch 2>/dev/null | head -1)
    if [ -z "$patch_file" ]; then
      echo "NOBUILD $name no patch in $patch_dir" > "$result"
      return
    fi
    if ! patch -p1 --batch --forward --no-backup-if-mismatch -d "$copy" \
          < "$patch_file" > "$copy/logs/patch.log" 2>&1; then
      echo "NOBUILD $name patch $patch_file does not apply" > "$result"
      return
    fi
    if diff -rq "$source_dir/rtl" "$copy/rtl" > /dev/null; then
      echo "NOBUILD $name patch $patch_file changes no RTL" > "$result"
      return
    fi
  fi

  # Sources in the order of design.json, then the testbench's own list
  python3 - "$copy" > "$copy/files.f" <<'PYTHON'
import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(f"{copy}/design.json"))
for path in design["files"]:
    print(f"{copy}/rtl/{os.path.basename(path)}")
for line in open(f"{copy}/tb/ccu_tb.f"):
    if line.strip():
        print(f"{copy}/{line.strip()}")
PYTHON

  local start
  local seconds
  start=$(date +%s.%N)
  if ! nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module ccu_tb -j 2 \
        --Mdir "$copy/obj" -f "$copy/files.f" -o ccu_tb > "$copy/logs/build.log" 2>&1; then
    echo "NOBUILD $name build failed, see $copy/logs/build.log" > "$result"
    return
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf "BUILD %s %.0f\n" "$name" "$seconds" > "$result"

  local runs
  mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
' "$copy/design.json")

  local entry run log status last line
  for entry in "${runs[@]}"; do
    run=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log=$copy/logs/${run//[=,+]/_}.log
    start=$(date +%s.%N)
    timeout 300 nice "$copy/obj/ccu_tb" $entry +period_ns=$period_ns > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
       ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      printf "PASS %s %.1f\n" "$run" "$seconds" >> "$result"
    else
      line=$(grep -m1 -E '^ERROR|BENCH FAIL|%Error|Assertion failed' "$log")
      if [ $status -eq 124 ]; then
        line="timed out after 300 s"
      elif [ -z "$line" ]; then
        line="exit status $status, last line: $last"
      fi
      printf "FAIL %s %.1f %s\n" "$run" "$seconds" "$line" >> "$result"
    fi
  done
}

# ----------------------------------------------------------------------------
# HAND_JOBS copies at a time, each building with two jobs
# ----------------------------------------------------------------------------

for name in "${copies[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  echo "started $name"
  judge_copy "$name" &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

summary=$top/summary.txt
base_ok=0
if [ -f "$top/base/result.txt" ] && grep -q '^BUILD' "$top/base/result.txt" &&
   ! grep -q '^FAIL' "$top/base/result.txt" &&
   [ "$(grep -c '^PASS' "$top/base/result.txt")" -gt 0 ]; then
  base_ok=1
fi

names=$(printf "%s\n" base $(ls "$patch_dir" | sed -n 's/^\(m[0-9]*\)_.*\.patch$/\1/p') "${copies[@]}" |
        awk '!seen[$0]++')

{
  for name in $names; do
    result=$top/$name/result.txt
    if [ ! -f "$result" ]; then
      printf "%-5s  not run\n" "$name"
      continue
    fi
    if grep -q '^NOBUILD' "$result"; then
      printf "%-5s  not judged: %s\n" "$name" "$(cut -d' ' -f3- "$result")"
      continue
    fi
    build=$(awk '/^BUILD/ {print $3}' "$result")
    runs=$(grep -c -E '^(PASS|FAIL)' "$result")
    fails=$(grep -c '^FAIL' "$result")
    run_seconds=$(awk '/^(PASS|FAIL)/ {total += $3} END {printf "%.1f", total}' "$result")
    if [ "$name" = base ]; then
      verdict=$([ $base_ok -eq 1 ] && echo "passes" || echo "FAILS")
    elif [ $base_ok -eq 0 ]; then
      verdict="void"
    elif [ "$fails" -gt 0 ]; then
      verdict="caught"
    else
      verdict="SURVIVED"
    fi
    printf "%-5s  %-8s  %2d of %2d runs failed  build %4s s  runs %6s s\n" \
      "$name" "$verdict" "$fails" "$runs" "$build" "$run_seconds"
    grep '^FAIL' "$result" | cut -d' ' -f2- | sed 's/^/         /'
  done
} | tee "$summary"

failed=$(grep -c -E '^\S+ +(FAILS|void|SURVIVED|not judged)' "$summary")
[ "$failed" -eq 0 ]
