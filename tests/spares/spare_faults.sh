#!/usr/bin/env bash
# ============================================================================
# spare_faults.sh   Spare check refuses layouts with clusters missing
# ============================================================================
set -euo pipefail

layout=${1:-build/ccu/4_cts.def}
work=${2:-build/spare_faults}
mkdir -p "$work"

# The untouched layout must pass first, or a refusal below proves nothing
scripts/check_spares.py "$layout" > "$work/good.log" || {
  cat "$work/good.log"
  echo "spare_faults: the layout itself fails"
  exit 1
}
echo "spare_faults: $layout passes"

# Each case removes clusters by name and names the line that must refuse it
cases=(
  "channel2_[0-9]+|FAIL  distance"
  "regfile_[0-9]+|FAIL  flop clocks"
  "[a-z]+[0-9]*_[0-9]+|FAIL  count"
  "cut|FAIL  input"
)
for entry in "${cases[@]}"; do
  pattern=${entry%%|*}
  expected=${entry#*|}
  name=$(echo "$pattern" | tr -c 'a-z0-9\n' '_')
  tests/spares/remove_spares.py "$pattern" "$layout" "$work/$name.def" > /dev/null
  if scripts/check_spares.py "$work/$name.def" > "$work/$name.log"; then
    echo "spare_faults: removing $pattern was not refused"
    exit 1
  fi
  if ! grep -q "^$expected" "$work/$name.log"; then
    grep '^FAIL' "$work/$name.log"
    echo "spare_faults: removing $pattern was refused, but not by '$expected'"
    exit 1
  fi
  echo "spare_faults: removing $pattern refused: $(grep "^$expected" "$work/$name.log" | cut -c1-150)"
done
# A layout that is not there must fail as well
if scripts/check_spares.py "$work/missing.def" > "$work/missing.log" || ! grep -q '^FAIL  input' "$work/missing.log"; then
  echo "spare_faults: a missing layout was not refused"
  exit 1
fi
echo "spare_faults: a missing layout refused: $(grep '^FAIL  input' "$work/missing.log")"
echo "spare_faults: every case refused"
