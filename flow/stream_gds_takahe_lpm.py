"""Top level GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


# Read the options
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--partition-gds", required=True)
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
# The reader takes them relative to the DEF's folder, and vias or whole macros go missing
# with only a warning when a path is relative. The partition's abstract names its pins.
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef, f"{memory}.lef") for memory in memories] + [os.path.abspath(arguments.partition_lef)]
config.read_lef_with_def = False

# Take the cells and the partition from their own GDS
# The partition's layout brings its own cells, and the memories have no GDS, so their LEF
# views stand in. The partition's layout comes first, so that a cell that the top shares with
# it is taken from it and stands once in the merged file.
cell_layouts = []
for vt in ("L", "R", "SL"):
    cell_layout = db.Layout()
    cell_layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cell_layout)
partition_layout = db.Layout()
partition_layout.read(arguments.partition_gds)
if not partition_layout.has_cell("lpm_partition"):
    print(f"{arguments.partition_gds} holds no cell lpm_partition")
    sys.exit(1)
config.macro_layouts = [partition_layout] + cell_layouts

# Read the DEF
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"read {arguments.def_file}: top cell {top.name}, {layout.cells()} cells")

# Check that every placed cell has layout
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()} - set(memories))
if empty:
    print(f"cells without layout: {' '.join(empty)}")
    sys.exit(1)

# Check the partition's layout against its abstract
# A layout larger than the abstract comes from another run of the partition.
with open(arguments.partition_lef) as lef_file:
    size = re.search(r"MACRO lpm_partition.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef_file.read(), re.S)
box = layout.cell("lpm_partition").dbbox()
print(f"partition layout {box.width():.3f} x {box.height():.3f} um, abstract {size.group(1)} x {size.group(2)} um")
if box.width() > float(size.group(1)) + 0.001 or box.height() > float(size.group(2)) + 0.001:
    print("the partition's layout does not fit its abstract")
    sys.exit(1)

# Write the GDS
# The structures carry no timestamps, so that a rebuild writes the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.out, save_options)
print(f"wrote {arguments.out}")
