#!/usr/bin/env bash
# ============================================================================
# sources.sh   Patched copy of the frozen sources for ECO 1
# ============================================================================
# Usage: eco/sources.sh PATCH OUT_DIR
# Release 1.0's rtl/, tb/, model/, tests/ and design.json are copied to
# OUT_DIR and patched there, so that the committed sources keep building
# release 1.0. OUT_DIR/design.json names the copies from the project root.

set -euo pipefail

patch_file=$1
out_dir=$2

rm -rf "$out_dir"
mkdir -p "$out_dir"
cp -r rtl tb model tests design.json "$out_dir"/

patch -p1 --no-backup-if-mismatch --forward --batch -d "$out_dir" < "$patch_file"

# Every path of the design file moves under OUT_DIR
python3 - "$out_dir" <<'PYTHON'
import json
import sys

out_dir = sys.argv[1]
path = f"{out_dir}/design.json"
design = json.load(open(path))

def moved(name):
    return f"{out_dir}/{name}"

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

echo "sources: $(grep -c '^+++ ' "$patch_file") files patched into $out_dir"
