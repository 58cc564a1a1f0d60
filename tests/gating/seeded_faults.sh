#!/usr/bin/env bash
# ============================================================================
# seeded_faults.sh   The gating check must refuse each seeded gate fault
# ============================================================================
# Usage: tests/gating/seeded_faults.sh [SRC_DIR] [OUT_DIR]
#
# Each patch goes on a copy of SRC_DIR (build/gated/src) in OUT_DIR
# (build/gating_faults), and the check must fail on it with the line given
# below. A patch that no longer applies fails as well.

set -uo pipefail
cd "$(dirname "$0")/../.."

src=${1:-build/gated/src}
out=${2:-build/gating_faults}

declare -A expected=(
  [gate_tied_open]='^GATING FAIL: c1_l1b0 [0-9]+ edges with the chip enable low$'
  [gate_other_copy]='^GATING FAIL: c0_l23 [0-9]+ edges with the chip enable low$'
  [gate_other_copy_written]='^GATING FAIL: c1_l0b2 [0-9]+ edges with the chip enable low$'
)
names=(gate_tied_open gate_other_copy gate_other_copy_written)

[[ -f $src/design.json ]] || { echo "seeded faults: no $src/design.json (run make gated-src)"; exit 1; }

failed=0
for name in "${names[@]}"; do
  patch_file=tests/gating/$name.patch
  copy=$out/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$src" "$copy/src"
  if ! patch -p1 --no-backup-if-mismatch --forward --batch -d "$copy/src" < "$patch_file" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "seeded faults: $patch_file does not apply to $src"
    failed=$((failed + 1))
    continue
  fi

  scripts/check_gating.sh --src "$copy/src" --work "$copy/work" > "$copy/check.log" 2>&1
  status=$?
  verdict=$(grep -E '^GATING (PASS|FAIL)' "$copy/check.log" | tail -1)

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

if (( failed != 0 )); then
  echo "seeded faults: $failed of ${#names[@]} not refused as expected"
  exit 1
fi
echo "seeded faults: all ${#names[@]} refused as expected"
