#!/usr/bin/env bash
# ============================================================================
# sources.sh   Patched copy of the sources for release 1.3, the 1.2 GHz grade
# ============================================================================
# Usage: grade/sources.sh ECO_PATCH GATING_PATCH GRADE_PATCH OUT_DIR
# The copy of release 1.2 (ECO 1, then the clock gating patch) is written
# first, and the speed grade patch goes on top.

set -euo pipefail

eco_patch=$1
gating_patch=$2
grade_patch=$3
out_dir=$4

gated/sources.sh "$eco_patch" "$gating_patch" "$out_dir"
patch -p1 --no-backup-if-mismatch --forward --batch -d "$out_dir" < "$grade_patch"

# RTL files that the patch creates join the copy's file list after the package
python3 - "$out_dir" "$grade_patch" <<'PYTHON'
import json
import re
import sys

out_dir, patch_file = sys.argv[1], sys.argv[2]
text = open(patch_file).read()
created = re.findall(r"^--- /dev/null\n\+\+\+ b/(rtl/\S+\.sv)", text, re.MULTILINE)

path = f"{out_dir}/design.json"
design = json.load(open(path))
files = design["files"]
for name in created:
    moved = f"{out_dir}/{name}"
    if moved not in files:
        files.insert(1, moved)
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

echo "sources: $(grep -c '^+++ ' "$grade_patch") files of the speed grade patch applied in $out_dir"
