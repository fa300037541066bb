"""Hand-off GDS"""

import argparse
import hashlib
import re
import shutil
import sys

import klayout.db as db


memories = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")


def plain(name):
    """Cell name without the suffix that a merge gives a second cell of the same name"""
    return re.sub(r"\$\d+$", "", name)


def children(layout, cell):
    """Instance count of each child cell"""
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def content(layout, cell):
    """The cell's own shapes by layer, and its instances by plain child name and placement"""
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(shape.to_s() for shape in cell.shapes(index).each())
    instances = sorted((plain(layout.cell(instance.cell_index).name), str(instance.cplx_trans), instance.size())
                       for instance in cell.each_inst())
    return shapes, instances


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# Read the options
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--partition-gds")
parser.add_argument("--out")
parser.add_argument("--report")
arguments = parser.parse_args()

# Read the layout
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff gds: read {arguments.gds}, top cells {' '.join(tops)}")
faults = []
if tops != [arguments.level]:
    faults.append(f"top cells {tops}, {arguments.level} expected")
top = layout.cell(arguments.level)
placed = children(layout, top) if top else {}

# Check the memories and the partition among the children
# The memories come from the kit's abstracts only, so their cells are empty, as sign-off
# reads them: a black box with its LEF pins.
expected = ("fakeram_256x64", "fakeram7_256x32") if arguments.level == "lpm_partition" else ("fakeram7_2048x39", "lpm_partition")
for name in expected:
    if name not in placed:
        faults.append(f"no instance of {name}")
for name in memories:
    if layout.has_cell(name) and not layout.cell(name).is_empty():
        faults.append(f"memory {name} has layout, and sign-off reads it as a black box")
empty = sorted({plain(cell.name) for cell in layout.each_cell() if cell.is_empty()} - set(memories))
if empty:
    faults.append(f"cells without layout: {' '.join(empty)}")
partition = layout.cell("lpm_partition") if arguments.level != "lpm_partition" else None

# Compare the partition's layout with the partition's own GDS
# The merge that made the top's GDS gave the partition its own copy of each cell and via
# that the top uses too, named with a suffix, so cells are compared by their plain names.
if partition and arguments.partition_gds:
    own = db.Layout()
    own.read(arguments.partition_gds)
    same = content(layout, partition) == content(own, own.cell("lpm_partition"))
    for index in partition.called_cells():
        cell = layout.cell(index)
        if not own.has_cell(plain(cell.name)) or content(layout, cell) != content(own, own.cell(plain(cell.name))):
            same = False
    print(f"handoff gds: partition layout against {arguments.partition_gds}: {'same' if same else 'different'}")
    if not same:
        faults.append(f"the partition's layout differs from {arguments.partition_gds}")

# Fold each suffixed copy into the cell of its plain name
# Only a copy whose shapes and instances equal that cell's is folded, so the layout is
# unchanged and every cell keeps its library name.
copies = [cell for cell in layout.each_cell() if plain(cell.name) != cell.name]
folded = 0
if arguments.out and copies:
    targets = {}
    for cell in copies:
        if layout.has_cell(plain(cell.name)) and content(layout, cell) == content(layout, layout.cell(plain(cell.name))):
            targets[cell.cell_index()] = layout.cell(plain(cell.name)).cell_index()
        else:
            faults.append(f"cell {cell.name} differs from {plain(cell.name)}")
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if instance.cell_index in targets:
                instance.cell_index = targets[instance.cell_index]
    for index in targets:
        layout.delete_cell(index)
    folded = len(targets)
    print(f"handoff gds: folded {folded} suffixed copies of cells")

# Write the hand-off copy
# Without copies to fold, the merged GDS of the layout step is the file that sign-off reads,
# and it is copied unchanged.
if arguments.out and not faults:
    if folded:
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(arguments.out, options)
    else:
        shutil.copyfile(arguments.gds, arguments.out)
    print(f"handoff gds: wrote {arguments.out}")

# Report what the layout holds
if arguments.report:
    layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
    standard = sum(count for name, count in placed.items() if re.search(r"_ASAP7_75t_(L|R|SL)$", name))
    box = top.dbbox() if top else db.DBox()
    with open(arguments.report, "w") as report:
        report.write(f"== GDS {arguments.gds}\n")
        report.write(f"sha256 {digest(arguments.gds)}\n")
        report.write(f"top cell {' '.join(tops)}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {len(layers)} layers\n")
        report.write(f"child cells {len(placed)}, standard cell instances {standard}, suffixed copies {len(copies)}\n")
        nested = children(layout, partition) if partition else {}
        for name in memories:
            if name in placed or name in nested:
                report.write(f"memory {name}: {placed.get(name, 0) or nested.get(name, 0)} placed{' in each partition' if name in nested else ''}, no layout (black box)\n")
        if partition:
            report.write(f"partition lpm_partition: {placed.get('lpm_partition', 0)} placed, {partition.dbbox().width():.3f} x {partition.dbbox().height():.3f} um, {len(nested)} child cells\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    print(f"handoff gds: wrote {arguments.report}")

for fault in faults:
    print(f"handoff gds: {fault}")
sys.exit(1 if faults else 0)
