#!/usr/bin/env bash
# ============================================================================
# mask_faults.sh   Mask check refuses a moved cell and passes a copy
# ============================================================================
set -euo pipefail

layout=${1:-build/compact/ccu/6_final.gds}
work=${2:-build/mask_faults}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

check() {
  $python scripts/check_masks.py "$layout" "$1" > "$2"
}

# A copy must pass first, or a refusal below proves nothing
cp "$layout" "$work/copy.gds"
check "$work/copy.gds" "$work/copy.log" || {
  grep -v '^PASS' "$work/copy.log"
  echo "mask_faults: a copy of $layout fails"
  exit 1
}
echo "mask_faults: a copy passes: $(tail -1 "$work/copy.log")"

# A metal-only edit passes with its layers in the mask set
$python tests/masks/edit_layout.py metal "$layout" "$work/metal.gds" > /dev/null
check "$work/metal.gds" "$work/metal.log" || {
  grep -v '^PASS' "$work/metal.log"
  echo "mask_faults: a metal-only edit fails"
  exit 1
}
if ! grep -q '^MASK  20/0 ' "$work/metal.log" || ! grep -q '^MASK  21/0 ' "$work/metal.log"; then
  echo "mask_faults: the metal-only edit does not list M2 and V1"
  exit 1
fi
echo "mask_faults: a metal-only edit passes: $(tail -1 "$work/metal.log")"

# Each case names the line that must refuse it
cases=(
  "move|^FAIL +[0-9]+/[0-9]+ +[A-Z0-9_.]+ +front-end"
  "layer|^FAIL +22/0 "
)
for entry in "${cases[@]}"; do
  mode=${entry%%|*}
  expected=${entry#*|}
  $python tests/masks/edit_layout.py "$mode" "$layout" "$work/$mode.gds" > "$work/$mode.edit"
  if check "$work/$mode.gds" "$work/$mode.log"; then
    echo "mask_faults: $(cat "$work/$mode.edit") was not refused"
    exit 1
  fi
  if ! grep -Eq "$expected" "$work/$mode.log"; then
    grep '^FAIL' "$work/$mode.log" || true
    echo "mask_faults: $mode was refused, but not by '$expected'"
    exit 1
  fi
  echo "mask_faults: $(cat "$work/$mode.edit") refused:"
  grep -E '^FAIL' "$work/$mode.log" | sed 's/^/  /'
  tail -1 "$work/$mode.log" | sed 's/^/  /'
done

# A layout that is not there must fail as well
if check "$work/missing.gds" "$work/missing.log" || ! grep -q '^FAIL  input' "$work/missing.log"; then
  echo "mask_faults: a missing layout was not refused"
  exit 1
fi
echo "mask_faults: a missing layout refused: $(grep '^FAIL  input' "$work/missing.log")"
echo "mask_faults: every case refused"

# The edited copies are as large as the layout, and only their logs are kept
rm -f "$work"/*.gds
