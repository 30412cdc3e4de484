"""Activ and GatPoly fill outside the cells, inside the seal ring.

klayout -zz -r flow/lib/fill_active.py -rd input=GDS -rd output=GDS

The kit's Activ and GatPoly fill does not finish on a die of this size. Rows cannot take its 3.4 um squares
between the keep-outs at the well edges anyway, so the fill here goes only where no cell lies: the SRAM halos
and channels, the core margin and the ring between the pads and the seal ring. Each cell's outline, widened by
the largest Activ fill spacing rule, keeps fill away from its devices and wells.
"""
import pya

SQUARE = 3.4
PITCH = 5.0
KEEP_OUT = 1.6
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
POLY_BAR = (5.0, 1.4)
POLY_STEP = (10.0, 5.0, 2.5)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu

# inside the seal ring
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    raise SystemExit("ERROR: no EdgeSeal shapes, so no seal ring to fill inside")
seal = pya.Region(top.begin_shapes_rec(seal_layer))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("ERROR: the EdgeSeal shapes enclose no area")
area = inside.sized(-int(2.0 / dbu))

# keep-outs: every placed cell, fill cells too, but vias, the metal fill patterns and the seal ring itself
keep_out = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or name == "ACTIV_FILL_SQUARE" or "sealring" in name:
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
area -= keep_out.sized(int(KEEP_OUT / dbu))

fill_cell = layout.create_cell("ACTIV_FILL_SQUARE")
margin = (PITCH - SQUARE) / 2.0
fill_cell.shapes(layout.layer(*ACTIV_FILLER)).insert(
    pya.Box(int(margin / dbu), int(margin / dbu), int((margin + SQUARE) / dbu), int((margin + SQUARE) / dbu)))
step = int(PITCH / dbu)
top.fill_region(area, fill_cell.cell_index(), pya.Box(0, 0, step, step), pya.Vector(step, 0), pya.Vector(0, step),
                pya.Point(0, 0), None, pya.Vector(0, 0), None)

count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
print(f"{count} Activ fill squares")

# GatPoly fill over the same area, in the kit's staggered 5.0 x 1.4 um bars, which may cross the Activ fill.
# The chip's own poly stays under the 15% global density without it.
poly_cell = layout.create_cell("GATPOLY_FILL_BAR")
poly_cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(
    pya.Box(0, 0, round(POLY_BAR[0] / dbu), round(POLY_BAR[1] / dbu)))
top.fill_region(area, poly_cell.cell_index(), pya.Box(0, 0, round(POLY_BAR[0] / dbu), round(POLY_BAR[1] / dbu)),
                pya.Vector(round(POLY_STEP[0] / dbu), 0), pya.Vector(round(POLY_STEP[1] / dbu), round(POLY_STEP[2] / dbu)),
                pya.Point(0, 0), None, pya.Vector(0, 0), None)
count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == poly_cell.cell_index())
print(f"{count} GatPoly fill bars")
options = pya.SaveLayoutOptions()
options.write_context_info = False
# no dates in the header, so that two builds of one commit give the same file
options.gds2_write_timestamps = False
layout.write(output, options)  # noqa: F821
print(f"wrote {output}")  # noqa: F821
