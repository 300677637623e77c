# Top layout stream
#
# klayout -zz -r flow/pusch/gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform_dir=DIR
#   -rd partition_lef=LEF -rd partition_gds=GDS

import pathlib
import sys

import pya

platform = pathlib.Path(platform_dir).resolve()
flavors = ("R", "L", "SL")
srams = ("fakeram_256x128", "fakeram7_256x32")
partition = "detector"
kit_gds = [platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors]

# Read the DEF with the kit's and the partition's LEF, taking the cells'
# layouts from the kit's GDS
technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + \
    [str(platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors] + \
    [str(platform / "lef" / f"{sram}.lef") for sram in srams] + [str(pathlib.Path(partition_lef).resolve())]
config.macro_layout_files = [str(path) for path in kit_gds]
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}")

# Leave the SRAMs empty, since the kit has no layout for them
for sram in srams:
    if layout.has_cell(sram):
        layout.cell(sram).clear()
        print(f"GDS: {sram} left empty")

# Put the partition's own layout in place of its abstract. Its cells that
# the top uses too are the kit's, so the top's copies are kept.
if not layout.has_cell(partition):
    print(f"GDS: no {partition} in {def_file}")
    sys.exit(1)
index = layout.cell_by_name(partition)
if partition_gds:
    layout.cell(index).clear()
    stream = pya.LoadLayoutOptions()
    stream.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    cleared = layout.cell(index)
    cleared.name = f"{partition}_abstract"
    layout.read(partition_gds, stream)
    merged = layout.cell_by_name(partition) if layout.has_cell(partition) else None
    if merged is None or layout.cell(merged).bbox().empty():
        print(f"GDS: {partition_gds} has no {partition} layout")
        sys.exit(1)
    for instance in top.each_inst():
        if instance.cell_index == index:
            instance.cell_index = merged
    layout.delete_cell(index)
    print(f"GDS: {partition} merged from {partition_gds}")
else:
    print(f"GDS: no layout of {partition} given, so the top can't be streamed")
    sys.exit(1)

# Check that every standard cell came from the kit's GDS, not from its LEF
library = pya.Layout()
for path in kit_gds:
    library.read(str(path))
drawn = {cell.name: cell.bbox() for cell in library.each_cell()}
masters = {layout.cell(child).name for child in top.each_child_cell()}
cells = {name for name in masters if name.rsplit("_", 1)[-1] in flavors}
missing = sorted(name for name in cells if name not in drawn)
if missing:
    print(f"GDS: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)
changed = sorted(name for name in cells if layout.cell(name).bbox() != drawn[name])
if changed:
    print(f"GDS: {len(changed)} cells differ from the kit's layout, such as {changed[0]}")
    sys.exit(1)
copies = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if copies:
    print(f"GDS: {len(copies)} cells were read twice, such as {copies[0]}")
    sys.exit(1)

# Write the stream
layout.write(gds_file)
print(f"GDS: {len(masters)} cell masters under {top.name}, written to {gds_file}")
