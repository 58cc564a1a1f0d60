#!/usr/bin/env bash
# ============================================================================
# record_faults.sh   Spare check refuses records that miss a used spare
# ============================================================================
set -euo pipefail

layout=${1:-build/eco2/ccu/6_final.def}
record=${2:-build/eco2/ccu/eco_spares.tsv}
start=${3:-build/compact/ccu/6_final.def}
work=${4:-build/spare_record_faults}
mkdir -p "$work"
header=$(printf 'instance\tkind\tcluster\ttarget\tdistance_um')

# The layout with its own record must pass first, or a refusal below proves
# nothing. So must the start layout with an empty record.
printf '%s\n' "$header" > "$work/empty.tsv"
for pair in "$layout|$record|eco" "$start|$work/empty.tsv|start"; do
  IFS='|' read -r def tsv name <<< "$pair"
  scripts/check_spares.py "$def" --record "$tsv" > "$work/$name.log" || {
    grep -v '^PASS' "$work/$name.log"
    echo "record_faults: $def with $tsv fails"
    exit 1
  }
  echo "record_faults: $def with $tsv passes: $(grep '^PASS  record' "$work/$name.log" | cut -c1-150)"
done

refused() {
  local name=$1 what=$2
  if scripts/check_spares.py "$3" --record "$4" > "$work/$name.log"; then
    echo "record_faults: $what was not refused"
    exit 1
  fi
  if ! grep -q '^FAIL  record' "$work/$name.log"; then
    grep '^FAIL' "$work/$name.log"
    echo "record_faults: $what was refused, but not by the record"
    exit 1
  fi
  echo "record_faults: $what refused: $(grep '^FAIL  record' "$work/$name.log" | cut -c1-200)"
}

# A used spare left out of the record
grep -v '^[[:space:]]*$' "$record" > "$work/record.tsv"
dropped=$(tail -n 1 "$work/record.tsv" | cut -f1)
if [[ $dropped == instance ]]; then
  echo "record_faults: $record lists no spare"
  exit 1
fi
head -n -1 "$work/record.tsv" > "$work/dropped.tsv"
refused dropped "the record without $dropped" "$layout" "$work/dropped.tsv"

# An unused spare added to the record
unused=$(grep -oE '^ *- spare_[a-z0-9]+_[0-9]+_(inv|buf|nand2|nor2)_[0-9]+ ' "$layout" | awk '{print $2}' |
         grep -vxF -f <(cut -f1 "$work/record.tsv") | head -n 1 || true)
if [[ -z $unused ]]; then
  echo "record_faults: no unused spare gate in $layout"
  exit 1
fi
kind=$(echo "$unused" | sed -E 's/^spare_[a-z0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$/\1/')
cluster=$(echo "$unused" | sed -E 's/^spare_([a-z0-9]+_[0-9]+)_.*$/\1/')
{ cat "$work/record.tsv"; printf '%s\t%s\t%s\tnone\t0.0\n' "$unused" "$kind" "$cluster"; } > "$work/unused.tsv"
refused unused "the record with the tied spare $unused" "$layout" "$work/unused.tsv"

# One spare gate of the start layout connected, with an empty record
spare=$(grep -oE '^ *- spare_[a-z0-9]+_[0-9]+_nand2_0 ' "$start" | awk '{print $2}' | head -n 1)
flop=${spare%_nand2_0}_flop
tests/spares/connect_spare.py "$start" "$work/connected.def" "$spare/A=$flop/SI" > "$work/connected.edit"
refused connected "$(cut -d' ' -f2- "$work/connected.edit") with an empty record" "$work/connected.def" "$work/empty.tsv"

# A record that is not there
refused missing "a missing record" "$layout" "$work/missing.tsv"
echo "record_faults: every case refused"
