# Final DEF to GDS, with the cells' own layouts as instances
# Run as: klayout -zz -r flow/stream_gds.py -rd def=DEF -rd gds=GDS -rd platform=DIR

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths are relative and would be taken from the DEF's
# folder, so every LEF is named here in full. Without the technology LEF the
# signal vias would be lost with a warning only.
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
    [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeram_256x64")]

# Cells come from the platform's GDS and never from their LEF outlines. The
# SRAMs have no GDS and stay empty cells, which sign-off takes as black boxes.
config.macro_resolution_mode = 2
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()
if top is None or top.name != "wpq":
    sys.exit(f"stream: expected one top cell wpq, found {[cell.name for cell in layout.top_cells()]}")

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, such as {empty[:10]}")

# The DRC deck reads metal on datatype 0 and the DEF's pins land on 251, so
# the block's pin shapes are copied to the metal layer too.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(layout.layer(info.layer, 0)).insert(shapes)

layout.write(gds)
print(f"stream: wrote {gds}, {top.child_instances()} instances, {copied} pin shapes copied to metal")
