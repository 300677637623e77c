# Merged layout read back
#
# klayout -zz -r scripts/check_gds.py -rd gds_file=GDS -rd def_file=DEF -rd design=NAME -rd report=FILE

import re
import sys

import pya

srams = ("fakeram_256x128", "fakeram7_256x32")
partition = "detector"
failed = []


def fail(message):
    failed.append(message)
    print(f"gds: FAIL, {message}")


# Read the die area of the routed DEF
with open(def_file) as stream:
    header = stream.read(100000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
if not units or not die:
    print(f"gds: FAIL, {def_file} has no die area")
    sys.exit(1)
die_box = pya.DBox(*(int(value) / int(units.group(1)) for value in die.groups()))

# Read the stream and find its top cell
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {gds_file}, top cells {', '.join(tops)}, {layout.cells()} cells")
if tops != [design]:
    fail(f"the top cell is not {design} alone")
    top = None
else:
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds: {design} spans {box}, die {die_box}")
    if not die_box.enlarged(0.001, 0.001).contains(box.p1) or not die_box.enlarged(0.001, 0.001).contains(box.p2):
        fail(f"{design} reaches beyond the die of {def_file}")

# Count the SRAMs and their shapes; they stay empty, since the kit draws none
lines = [f"design {design}", f"top {' '.join(tops)}", f"cells {layout.cells()}"]
for name in srams:
    if not layout.has_cell(name):
        continue
    cell = layout.cell(name)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placed = sum(1 for _ in top.each_inst() if _.cell.name == name) if top else 0
    print(f"gds: {name} has {shapes} shapes and {cell.child_cells()} subcells, "
          f"placed under {cell.parent_cells()} cells ({placed} times in the top)")
    lines.append(f"sram {name} shapes {shapes} placed_in_top {placed}")

# The top holds the partition's own layout, not its abstract
if design != partition and top:
    if not layout.has_cell(partition):
        fail(f"no {partition} cell in {gds_file}")
    else:
        cell = layout.cell(partition)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for _ in top.each_inst() if _.cell.name == partition)
        print(f"gds: {partition} placed {instances} times, {cell.child_cells()} subcells, {shapes} own shapes")
        lines.append(f"partition {partition} placed {instances} subcells {cell.child_cells()}")
        if instances != 4 or cell.child_cells() < 100:
            fail(f"{partition} is placed {instances} times with {cell.child_cells()} subcells")

with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
if failed:
    print(f"gds: FAIL, {len(failed)} problems in {gds_file}")
    sys.exit(1)
print(f"gds: PASS, {gds_file} reads back with top cell {design}")
