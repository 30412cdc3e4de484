import argparse
import re
import sys

import klayout.db as db

# deliberate fault for the self-test of compare_gds.py: the lowest standard cell of the top cell, the westmost of
# its row, moves east by one site
SITE_UM = 0.48
LOGIC = re.compile(r"^sg13g2_(?!fill|decap|antenna)[a-z]")

parser = argparse.ArgumentParser(description="Write a copy of a GDS file with one standard-cell instance moved by a site.")
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
chosen = None
for instance in top.each_inst():
    if instance.is_regular_array() or not LOGIC.match(instance.cell.name):
        continue
    origin = instance.trans.disp
    if chosen is None or (origin.y, origin.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
        chosen = instance
if chosen is None:
    print(f"cannot plant: no standard-cell instance in {top.name}")
    sys.exit(1)

before = chosen.dtrans.disp
chosen.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
print(f"moving {chosen.cell.name} from {before} to {chosen.dtrans.disp} um")

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
print(f"wrote {arguments.output}")
