#!/usr/bin/env bash
# ============================================================================
# seeded_faults.sh   The grade comparison must refuse each seeded fault
# ============================================================================
# Usage: tests/grade/seeded_faults.sh SRC_BASE SRC WORK
#
# Each patch goes on a copy of SRC (build/grade/src) in WORK, and the check
# against SRC_BASE (build/gated/src) must fail on it with the line given
# below. The clean copy must pass. A patch that no longer applies fails.

set -uo pipefail
cd "$(dirname "$0")/../.."

base=${1:?usage: seeded_faults.sh SRC_BASE SRC WORK}
src=${2:?usage: seeded_faults.sh SRC_BASE SRC WORK}
work=${3:?usage: seeded_faults.sh SRC_BASE SRC WORK}

declare -A expected=(
  [descent_shadow_slot]='^GRADE COMPARE FAIL: descent differs in [0-9]+ of [0-9]+ runs$'
  [projection_product_bit]='^GRADE COMPARE FAIL: projection differs in [0-9]+ of [0-9]+ runs$'
)
names=(descent_shadow_slot projection_product_bit)

[[ -f $base/design.json ]] || { echo "seeded faults: no $base/design.json"; exit 1; }
[[ -f $src/design.json ]] || { echo "seeded faults: no $src/design.json"; exit 1; }

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

failed=0
for name in "${names[@]}"; do
  patch_file=tests/grade/$name.patch
  copy=$work/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/src"
  if ! patch -p1 --no-backup-if-mismatch --forward --batch -d "$copy/src" < "$patch_file" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "seeded faults: $patch_file does not apply to $src"
    failed=$((failed + 1))
    continue
  fi

  scripts/check_grade_compare.sh --base "$base" --src "$copy/src" --work "$copy/work" > "$copy/check.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$copy/check.log")

  if (( status == 0 )); then
    echo "seeded faults: $name was not refused ($verdict)"
    failed=$((failed + 1))
  elif ! grep -qE "${expected[$name]}" <<< "$verdict"; then
    echo "seeded faults: $name failed, but not as expected: $verdict"
    failed=$((failed + 1))
  else
    echo "seeded faults: $name refused: $verdict"
  fi
done

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

scripts/check_grade_compare.sh --base "$base" --src "$src" --work "$work/clean" > "$work/clean.log" 2>&1
status=$?
verdict=$(tail -n 1 "$work/clean.log")
if (( status != 0 )); then
  echo "seeded faults: the clean copy failed: $verdict"
  failed=$((failed + 1))
else
  echo "seeded faults: clean copy: $verdict"
fi

if (( failed != 0 )); then
  echo "seeded faults: $failed of $(( ${#names[@]} + 1 )) runs not as expected"
  exit 1
fi
echo "seeded faults: both faults refused, clean copy passed"
