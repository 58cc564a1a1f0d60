#!/usr/bin/env bash
# ============================================================================
# cell_models.sh   Kit cell models for netlist simulation
# ============================================================================
# Usage: scripts/cell_models.sh OUT_DIR
# Prints one line and exits 1 on a missing model folder or a failed edit.

set -euo pipefail

out_dir=$1
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[[ -d $cell_models ]] || { echo "no cell models in $cell_models"; exit 1; }
mkdir -p "$out_dir"
rm -f "$out_dir/"*.v

# The kit models only the RVT cells. The LVT and SLVT cells get renamed copies.
# Each flop output gets 50 ps, because behind zero-delay clock gates and
# buffers a flop would otherwise take its neighbour's new value.
for model in "$cell_models"/asap7sc7p5t_*_RVT_*.v "$cell_models/empty.v"; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_I\(QN\?\));/\1buf #(0.05) (\2, int_fwire_I\3);/' \
        "$model" > "$out_dir/$(basename "$model" .v)_$vt.v"
  done
done
grep -q 'buf #(0.05) (QN' "$out_dir/"asap7sc7p5t_SEQ_*_L.v || { echo "no flop output delay in the cell models"; exit 1; }
