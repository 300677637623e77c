# Layout stream of a routed level
#
# klayout -zz -r flow/common/gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform_dir=DIR

import pathlib
import sys

import pya

platform = pathlib.Path(platform_dir)
flavors = ("R", "L", "SL")
macros = ("fakeram_256x128", "fakeram7_256x32")

# Read the DEF with the platform's LEF and layer map, and take each cell's
# layout from the kit's GDS in place of its LEF view
technology = pya.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + \
    [str(platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors] + \
    [str(platform / "lef" / f"{macro}.lef") for macro in macros]
config.macro_layout_files = [str(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}")

# Leave the SRAMs as empty cells: the kit has no layout for them
for macro in macros:
    index = layout.cell_by_name(macro)
    if index is not None:
        layout.cell(index).clear_shapes()
        print(f"GDS: {macro} left empty")

# Check that every other cell came from the kit's GDS, not from its LEF
libraries = {}
for flavor in flavors:
    library = pya.Layout()
    library.read(str(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    libraries.update({cell.name: cell.bbox() for cell in library.each_cell()})
masters = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if name in macros or name.rsplit("_", 1)[-1] in flavors}
missing = sorted(name for name in masters if name not in libraries and name not in macros)
if missing:
    print(f"GDS: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)
for name in masters - set(macros):
    drawn = layout.cell(layout.cell_by_name(name))
    if drawn.bbox() != libraries[name]:
        print(f"GDS: {name} differs from the kit's layout")
        sys.exit(1)

# Write the stream
layout.write(gds_file)
print(f"GDS: {len(masters)} cell masters, {top.child_instances()} instances with vias, written to {gds_file}")
