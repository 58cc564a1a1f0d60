#!/usr/bin/env bash
# ============================================================================
# sources.sh   Patched copy of the sources for release 1.2
# ============================================================================
# Usage: gated/sources.sh ECO_PATCH GATING_PATCH OUT_DIR
# The copy of ECO 1 is written first, and the clock gating patch goes on top.

set -euo pipefail

eco_patch=$1
gating_patch=$2
out_dir=$3

eco/sources.sh "$eco_patch" "$out_dir"
patch -p1 --no-backup-if-mismatch --forward --batch -d "$out_dir" < "$gating_patch"

echo "sources: $(grep -c '^+++ ' "$gating_patch") files of the clock gating patch applied in $out_dir"
