#!/usr/bin/env bash
# ============================================================================
# check_grade_compare.sh   Release 1.3 descent and projection against 1.2
# ============================================================================
# Usage: scripts/check_grade_compare.sh --base DIR --src DIR [--work DIR]
#
# --base is a copy of release 1.2's sources (build/gated/src) and --src one
# of release 1.3's (build/grade/src). The last line is GRADE COMPARE PASS or
# GRADE COMPARE FAIL, and only a pass exits 0.

set -uo pipefail
cd "$(dirname "$0")/.."

base=""
src=""
work=build/grade_compare
while (( $# > 0 )); do
  case $1 in
    --base) base=$2; shift 2 ;;
    --src)  src=$2;  shift 2 ;;
    --work) work=$2; shift 2 ;;
    *)      echo "GRADE COMPARE FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "GRADE COMPARE FAIL: $*"
  exit 1
}

[[ -n $base && -n $src ]] || fail "both --base and --src must be given"
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/base" "$work"/*.log "$work"/*.f
mkdir -p "$work/base"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

projection_modules=(ccu_projection_pipe ccu_projection_reciprocal ccu_projection_edge ccu_projection)

for file in ccu_descent "${projection_modules[@]}"; do
  [[ -f $base/rtl/$file.sv ]] || fail "missing $base/rtl/$file.sv"
done
for file in ccu_pkg ccu_clock_gate ccu_descent "${projection_modules[@]}"; do
  [[ -f $src/rtl/$file.sv ]] || fail "missing $src/rtl/$file.sv"
done
[[ -f $src/tb/cells/ICGx1_ASAP7_75t_L.sv ]] || fail "missing $src/tb/cells/ICGx1_ASAP7_75t_L.sv"
for file in tests/grade/descent_cosim.sv tests/grade/projection_compare_tb.sv; do
  [[ -f $file ]] || fail "missing $file"
done

# Release 1.2's modules under a _base suffix, so both releases elaborate together
sed -E 's/\bccu_descent\b/ccu_descent_base/g' "$base/rtl/ccu_descent.sv" > "$work/base/ccu_descent_base.sv"
for module in "${projection_modules[@]}"; do
  sed -E 's/\b(ccu_projection(_pipe|_reciprocal|_edge)?)\b/\1_base/g' \
    "$base/rtl/$module.sv" > "$work/base/${module}_base.sv"
done
for module in ccu_descent "${projection_modules[@]}"; do
  grep -qE "^module ${module}_base\b" "$work/base/${module}_base.sv" \
    || fail "no module ${module}_base after renaming $base/rtl/$module.sv"
done
echo "check_grade_compare: release 1.2 from $base, release 1.3 from $src"

{
  echo "$src/rtl/ccu_pkg.sv"
  echo "$src/tb/cells/ICGx1_ASAP7_75t_L.sv"
  echo "$src/rtl/ccu_clock_gate.sv"
  echo "$work/base/ccu_descent_base.sv"
  echo "$src/rtl/ccu_descent.sv"
  echo tests/grade/descent_cosim.sv
} > "$work/descent.f"

{
  echo "$src/tb/cells/ICGx1_ASAP7_75t_L.sv"
  echo "$src/rtl/ccu_clock_gate.sv"
  for module in "${projection_modules[@]}"; do
    echo "$work/base/${module}_base.sv"
  done
  for module in "${projection_modules[@]}"; do
    echo "$src/rtl/$module.sv"
  done
  echo tests/grade/projection_compare_tb.sv
} > "$work/projection.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run_bench NAME FILE_LIST TOP SEED PLUSARGS... runs one simulation into
# WORK/NAME.log. NAME starts with the bench, descent or projection.
declare -A runs=([DESCENT]=0 [PROJECTION]=0)
declare -A differ=([DESCENT]=0 [PROJECTION]=0)
broken=()

run_bench() {
  local name=$1 list=$2 top=$3 seed=$4
  shift 4
  local log=$work/$name.log
  local bench=${name%%_*}
  bench=${bench^^}

  timeout 300 tools/sim.sh "$list" "$top" "$seed" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -oE "$bench (PASS|FAIL): .*" "$log" | tail -n 1)
  local summary
  summary=$(grep -E '^(descent|projection): ' "$log" | tail -n 1)
  runs[$bench]=$(( ${runs[$bench]} + 1 ))

  if (( status == 0 )) && [[ $verdict == "$bench PASS: "* ]]; then
    echo "$name seed $seed: $summary"
  elif (( status != 0 )) && [[ $verdict == "$bench FAIL: "*" differ" ]]; then
    differ[$bench]=$(( ${differ[$bench]} + 1 ))
    grep -E '^(cycle|sphere) [0-9]+: ' "$log" | head -n 3
    echo "$name seed $seed: ${verdict#"$bench "}"
  elif (( status == 124 )); then
    broken+=("$name timed out after 300 s")
    echo "$name seed $seed: timed out, log $log"
  else
    tail -n 10 "$log"
    broken+=("$name ended without a comparison (exit $status)")
    echo "$name seed $seed: ended without a comparison (exit $status), log $log"
  fi
}

start=$(date +%s)

# Descent: valid %, hot %, decided flips %, resets per million cycles
seed=0
for setting in "50 10 1 200" "90 30 0 50" "90 60 0 20" "30 5 2 500" \
               "70 20 1 0" "95 45 0 100" "60 80 3 300" "80 15 0 10"; do
  read -r valid hot decide reset <<< "$setting"
  for repeat in 1 2; do
    seed=$((seed + 1))
    run_bench "descent_$seed" "$work/descent.f" descent_cosim "$seed" \
      +cycles=1000000 +valid="$valid" +hot="$hot" +decide="$decide" +reset="$reset"
  done
done

# Projection: input valid % and output ready %, 128,000 spheres a run
for setting in "85 70" "85 30" "85 100" "100 100" "60 50"; do
  read -r valid ready <<< "$setting"
  seed=$((seed + 1))
  run_bench "projection_$seed" "$work/projection.f" projection_compare_tb "$seed" \
    +rounds=2000 +valid="$valid" +ready="$ready"
done

echo "check_grade_compare: $(( $(date +%s) - start )) s, logs in $work"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

reasons=()
if (( ${#broken[@]} == 1 )); then
  reasons+=("${broken[0]}")
elif (( ${#broken[@]} > 1 )); then
  reasons+=("${broken[0]} and $(( ${#broken[@]} - 1 )) more runs did not finish")
fi
(( ${differ[DESCENT]} == 0 )) || reasons+=("descent differs in ${differ[DESCENT]} of ${runs[DESCENT]} runs")
(( ${differ[PROJECTION]} == 0 )) || reasons+=("projection differs in ${differ[PROJECTION]} of ${runs[PROJECTION]} runs")

if (( ${#reasons[@]} != 0 )); then
  reason=$(printf '%s, ' "${reasons[@]}")
  fail "${reason%, }"
fi
echo "GRADE COMPARE PASS"
