"""Stream a routed DEF to GDS with the kit's cell layouts.

klayout -zz -r flow/lib/stream_gds.py -rd tech=LYT -rd layer_map=MAP -rd lefs="..." -rd gds_files="..."
        -rd def_file=DEF -rd top=NAME -rd output=GDS [-rd allow_empty=REGEX]
"""
import re
import sys

import pya

# The technology's LEF paths count from the DEF's folder, and a via whose LEF is not found is dropped with
# only a warning, so every LEF and the layer map are given here with full paths.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map  # noqa: F821
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821

# cells come from the kit's layouts, vias from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

errors = 0
allowed = re.compile(globals().get("allow_empty", "^$"))
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
result.write(output)  # noqa: F821
print(f"wrote {output} with {result.cells()} cells")  # noqa: F821
