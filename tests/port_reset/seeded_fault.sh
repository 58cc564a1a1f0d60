#!/usr/bin/env bash
# ============================================================================
# seeded_fault.sh   The port reset check must refuse an ungated ready
# ============================================================================
# Usage: tests/port_reset/seeded_fault.sh SRC_DIR WORK_DIR [PATCH]
#
# PATCH (ready_not_gated.patch beside this script) goes on a copy of SRC_DIR
# in WORK_DIR, and the check must fail on it with handshakes on s_prim in
# reset. The clean copy must pass. A patch that no longer applies fails, so
# a release that moves the ready flop needs a patch of its own.

set -uo pipefail
cd "$(dirname "$0")/../.."

src=${1:?usage: seeded_fault.sh SRC_DIR WORK_DIR [PATCH]}
work=${2:?usage: seeded_fault.sh SRC_DIR WORK_DIR [PATCH]}
patch_file=${3:-tests/port_reset/ready_not_gated.patch}
expected='^PORT RESET FAIL: (.*; )?s_prim [0-9]+ handshakes in reset'

[[ -f $src/design.json ]] || { echo "seeded fault: no $src/design.json"; exit 1; }
[[ -f $patch_file ]] || { echo "seeded fault: no $patch_file"; exit 1; }

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------

copy=$work/fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$src" "$copy/src"
if ! patch -p1 --no-backup-if-mismatch --forward --batch -d "$copy/src" < "$patch_file" > "$copy/patch.log" 2>&1; then
  cat "$copy/patch.log"
  echo "seeded fault: $patch_file does not apply to $src"
  exit 1
fi

scripts/check_port_reset.sh --src "$copy/src" --work "$copy/work" > "$copy/check.log" 2>&1
status=$?
verdict=$(tail -n 1 "$copy/check.log")
failed=0
if (( status == 0 )); then
  echo "seeded fault: the ungated ready was not refused ($verdict)"
  failed=1
elif ! grep -qE "$expected" <<< "$verdict"; then
  echo "seeded fault: the ungated ready failed, but not as expected: $verdict"
  failed=1
else
  echo "seeded fault: refused: $verdict"
fi

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

scripts/check_port_reset.sh --src "$src" --work "$work/clean" > "$work/clean.log" 2>&1
status=$?
verdict=$(tail -n 1 "$work/clean.log")
if (( status != 0 )); then
  echo "seeded fault: the clean copy failed: $verdict"
  failed=1
else
  echo "seeded fault: clean copy: $verdict"
fi

exit $failed
