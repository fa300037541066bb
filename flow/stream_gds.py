"""GDS merge"""

import argparse
import os
import sys

import klayout.db as db


# Read the options
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the layer map from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

memories = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")

# Name the LEF files by full path
# The technology gives them relative to the DEF's folder, and vias go missing with only a
# warning when the DEF is read from elsewhere.
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef, f"{memory}.lef") for memory in memories]
config.read_lef_with_def = False

# Take each standard cell from the kit's GDS
# The cells stay instances. The memories have no GDS, so their LEF views stand in.
cell_layouts = []
for vt in ("L", "R", "SL"):
    cell_layout = db.Layout()
    cell_layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

# Read the DEF
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"read {arguments.def_file}: top cell {top.name}, {layout.cells()} cells")

# Check that every placed cell has layout
# The memories are black boxes, whose views carry no layout.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()} - set(memories))
if empty:
    print(f"cells without layout: {' '.join(empty)}")
    sys.exit(1)

# Write the GDS
# The structures carry no timestamps, so that a rebuild writes the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.out, save_options)
print(f"wrote {arguments.out}")
