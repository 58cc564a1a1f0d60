#!/usr/bin/env bash
# ============================================================================
# layout_faults.sh   Layout check refuses each seeded fault
# ============================================================================
set -euo pipefail

placed=${1:-build/ccu/3_place.def}
work=${2:-build/cases}
layers=${3:-${placed%.def}_layers.txt}
mkdir -p "$work"

# The untouched layout must pass first, or a refusal below proves nothing
scripts/check_layout.py --placed "$placed" --layers "$layers" > "$work/good.log" || {
  cat "$work/good.log"
  echo "layout_faults: the placed layout itself fails"
  exit 1
}

# Faults in the layout
for fault in flipped_macro cell_in_halo broken_chain untapped_channel off_grid_macro moved_outline \
             unlocked_crossing high_lockup unbalanced_chains synchronizer_on_chain; do
  tests/cases/layout_faults.py "$fault" "$placed" "$work/$fault.def"
  if scripts/check_layout.py --placed "$work/$fault.def" --layers "$layers" > "$work/$fault.log"; then
    echo "layout_faults: $fault was not refused"
    exit 1
  fi
  echo "layout_faults: $fault refused: $(grep '^FAIL' "$work/$fault.log" | sed -E 's/^FAIL +//; s/ {2,}/: /; s/: .*faults: /: /' | cut -c1-160 | paste -sd ' ')"
done

# Faults in the layer record, on the untouched layout, which only the layer
# rule may refuse
for fault in missing_layers truncated_layers high_layers; do
  tests/cases/layout_faults.py "$fault" "$layers" "$work/$fault.txt"
  if scripts/check_layout.py --placed "$placed" --layers "$work/$fault.txt" > "$work/$fault.log"; then
    echo "layout_faults: $fault was not refused"
    exit 1
  fi
  failures=$(grep '^FAIL' "$work/$fault.log" || true)
  if [[ $failures != "FAIL  layers "* || $failures == *$'\n'* ]]; then
    cat "$work/$fault.log"
    echo "layout_faults: $fault was refused by another rule"
    exit 1
  fi
  echo "layout_faults: $fault refused: $(sed -E 's/^FAIL +//; s/ {2,}/: /; s/: .*faults: /: /' <<< "$failures" | cut -c1-160)"
done
