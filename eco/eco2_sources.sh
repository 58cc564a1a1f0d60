#!/usr/bin/env bash
# ============================================================================
# eco2_sources.sh   Patched copy of the sources for release 1.5, ECO 2
# ============================================================================
# Usage: eco/eco2_sources.sh ECO_PATCH GATING_PATCH ECO2_PATCH OUT_DIR
# The copy of release 1.2 (ECO 1, then the clock gating patch), which
# release 1.4 lays out, is written first, and the ECO 2 patch goes on top.

set -euo pipefail

eco_patch=$1
gating_patch=$2
eco2_patch=$3
out_dir=$4

gated/sources.sh "$eco_patch" "$gating_patch" "$out_dir"
patch -p1 --no-backup-if-mismatch --forward --batch -d "$out_dir" < "$eco2_patch"

echo "sources: $(grep -c '^+++ ' "$eco2_patch") files of the ECO 2 patch applied in $out_dir"
