"""Metal fill of a GDS as a list of boxes for the database.

klayout -zz -r scripts/fill_bound.py -rd input=GDS -rd output=TEXT

Each line holds a layer name and a box in nanometres. Only the fill in the top cell is taken, which is what
flow/lib/fill_metal.py writes; fill inside the kit's cells is covered by their LEF views already.
"""
import sys

import pya

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL = 22

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
scale = layout.dbu * 1000


# KLayout ends with status 0 on a SystemExit, so errors leave through sys.exit(1).
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


total = 0
with open(output, "w") as text:  # noqa: F821
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            fail(f"{input} holds no {name} fill")  # noqa: F821
        region = pya.Region(top.shapes(index))
        count = 0
        area = 0
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if piece.area() != box.area():
                    fail(f"{name} fill at {box} is not rectangular")
                text.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                           f"{round(box.right * scale)} {round(box.top * scale)}\n")
                count += 1
                area += box.area()
        if count == 0:
            fail(f"{input} holds no {name} fill")  # noqa: F821
        print(f"{name}: {count} fill boxes, {area * layout.dbu ** 2:.0f} um2")
        total += count
print(f"wrote {total} boxes to {output}")  # noqa: F821
