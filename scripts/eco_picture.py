"""Picture of an ECO's cells around the change"""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay


# Read the options
parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF before the ECO")
parser.add_argument("--changed", required=True, help="DEF after the ECO")
parser.add_argument("--cells", required=True, help="the ECO's list of added and removed cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the cell sizes from the kit's LEF
sizes = {}
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
for vt in ("L", "R", "SL"):
    with open(os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as file:
        master = None
        for line in file:
            if match := re.match(r"MACRO (\S+)", line):
                master = match.group(1)
            elif master and (match := re.match(r"\s*SIZE (\S+) BY (\S+)", line)):
                sizes[master] = (float(match.group(1)), float(match.group(2)))


# Read the placed cells of a DEF
def placed_cells(path):
    cells = {}
    units = 1000.0
    with open(path) as file:
        for line in file:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = float(match.group(1))
            elif match := re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line):
                name, master, x, y, orientation = match.groups()
                if master in sizes:
                    cells[name] = (master, int(x) / units, int(y) / units)
            elif line.startswith("END COMPONENTS"):
                break
    return cells


start = placed_cells(arguments.start)
changed = placed_cells(arguments.changed)
added = set()
removed = set()
with open(arguments.cells) as file:
    for line in file:
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(fields[1].replace("\\", ""))
        elif fields and fields[0] == "removed":
            removed.add(fields[1].replace("\\", ""))
print(f"eco picture: {len(added)} added and {len(removed)} removed cells")

# Draw kept, added and removed cells on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kept_layer = layout.layer(1, 0)
added_layer = layout.layer(2, 0)
removed_layer = layout.layer(3, 0)
window = db.DBox()


def draw(cell, layer, extend):
    global window
    master, x, y = cell
    width, height = sizes[master]
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(layer).insert(box)
    if extend:
        window += box


for name, cell in changed.items():
    if name.replace("\\", "") in added:
        draw(cell, added_layer, True)
    elif not cell[0].startswith(("FILLER", "DECAP", "TAPCELL")):
        draw(cell, kept_layer, False)
for name, cell in start.items():
    if name.replace("\\", "") in removed:
        draw(cell, removed_layer, True)
window = window.enlarged(5.0, 5.0)

# Save the picture
with tempfile.TemporaryDirectory() as folder:
    gds = os.path.join(folder, "eco.gds")
    layout.write(gds)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.add_missing_layers()
    colors = {1: 0xc8c8c8, 2: 0xd02020, 3: 0x1f5fd0}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        color = colors[properties.source_layer]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_box(window)
    view.save_image(arguments.out, 800, int(800 * window.height() / window.width()))
print(f"eco picture: {window.width():.1f} x {window.height():.1f} um written to {arguments.out}")
