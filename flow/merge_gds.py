# ============================================================================
# merge_gds.py   Stream the final DEF to GDS with the cells' layout
# ============================================================================

import glob
import os
import re
import sys

import pya

kit_dir = os.path.abspath(kit_dir)
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# The macros ship no GDS. They stay as empty references, to be filled in at
# the SoC, so only this pattern may lack a layout.
empty_allowed = re.compile(r"^fakeram_")

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given whole. The .lyt's own paths count from the DEF's folder,
# and a GDS streamed with them elsewhere loses its vias with only a warning.
lef_dir = os.path.join(kit_dir, "lef")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
]
for lef in options.lefdef_config.lef_files:
    if not os.path.exists(lef):
        sys.exit(f"merge_gds: missing {lef}")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {def_file}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each library layout is kept alive while its cells are copied.
libraries = {}
library_layouts = []
for path in sorted(glob.glob(os.path.join(kit_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    library_layouts.append(library)
    for cell in library.each_cell():
        libraries.setdefault(cell.name, cell)
if not libraries:
    sys.exit(f"merge_gds: no cell GDS under {kit_dir}/gds")

replaced = 0
empty = []
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name in libraries:
        cell.clear()
        cell.copy_tree(libraries[cell.name])
        replaced += 1
    elif cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    elif empty_allowed.match(cell.name):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# The GDS is written without timestamps, so that a rebuild is equal byte for
# byte and its checksum in the hand-off manifest repeats.
layout.cleanup()
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: {replaced} cells from the kit's GDS, {len(empty)} left empty ({' '.join(sorted(empty))}), wrote {gds_file}")
