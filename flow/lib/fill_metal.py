"""Metal1 to Metal5 fill inside the seal ring.

klayout -zz -r flow/lib/fill_metal.py -rd input=GDS -rd output=GDS [-rd threads=N] [-rd guard=TEXT]

The kit's metal fill places a square only where a whole pitch of its fixed grid is free, so it finds almost no
room in the routed standard-cell area, where the free space is a set of narrow channels between the wires.
Here the free space of each layer is cut into pieces along the routing direction instead, which follows the
channels. Each 200 um tile then keeps only as many columns of pieces as bring the layer to the target density,
so the wide-open areas stay well under the maximum densities.

The guard file lists the wires of the nets that the fill keeps clear of (clock nets and output pad nets), one
line each with a layer name and a box in nanometres. The fill keeps GUARD_SPACE (1.0 um unless guard_space is
given) from them on their own layer and on the metal layers directly above and below, and on every metal layer
where the line ends in the word "stack".
"""
import multiprocessing
import sys
import time

import pya

GRID = 0.005
HALO = 6.0
# density that each tile is filled up to, clear of the 35% global minimum and far below the 60% maximum
TARGET = 0.42
METAL_SPACE = 0.42
FILL_SPACE = 0.42
TRANS_SPACE = 1.0
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
CUT_PITCH = MAX_WIDTH + FILL_SPACE
TILE = 37 * CUT_PITCH
OPEN_PITCH = 5.0
OPEN_BAR = 3.0
METALS = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
GUARD_SPACE = float(globals().get("guard_space", 1.0))
STACK = [*METALS, "TopMetal1"]

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu
die = pya.Region(top.bbox())


def units(value):
    return int(round(value / dbu))


grid = units(GRID)
step = units(TILE)


# KLayout ends with status 0 on a SystemExit, so errors leave through sys.exit(1).
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# guard wires, merged per filled layer
guards = {name: pya.Region() for name in METALS}
if globals().get("guard"):
    scale = 1000 * dbu
    try:
        lines = open(guard).read().splitlines()  # noqa: F821
    except OSError as error:
        fail(f"cannot read the guard file: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        stacked = len(fields) == 6 and fields[5] == "stack"
        if len(fields) != 5 and not stacked or not all(value.lstrip("-").isdigit() for value in fields[1:5]):
            fail(f"{guard} line {number}: cannot read '{line}'")  # noqa: F821
        if fields[0] not in STACK:
            continue
        box = pya.Box(*(round(int(value) / scale) for value in fields[1:5]))
        at = STACK.index(fields[0])
        for near in STACK if stacked else STACK[max(0, at - 1):at + 2]:
            if near in guards:
                guards[near].insert(box)
    if not lines:
        fail(f"{guard} is empty")  # noqa: F821
    for name in guards:
        guards[name] = guards[name].merged().sized(units(GUARD_SPACE))
    print(f"guard of {GUARD_SPACE} um around {len(lines)} wires")


def shapes(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)


def bands(box, axis, pitch, width):
    """Bands of the given width centred on the multiples of pitch, normal to axis."""
    low, high = (box.left, box.right) if axis == "x" else (box.bottom, box.top)
    region = pya.Region()
    for k in range(low // pitch - 1, high // pitch + 2):
        if axis == "x":
            region.insert(pya.Box(k * pitch - width // 2, box.bottom, k * pitch + width // 2, box.top))
        else:
            region.insert(pya.Box(box.left, k * pitch - width // 2, box.right, k * pitch + width // 2))
    return region


def opened(region, width):
    return region.sized(-width // 2).sized(width // 2)


def spread(count):
    """Indices 0..count-1 in bit-reversed order, so that any leading part is spread evenly."""
    bits = max(1, (count - 1).bit_length())
    order = sorted(range(1 << bits), key=lambda k: int(format(k, f"0{bits}b")[::-1], 2))
    return [k for k in order if k < count]


def fill_tile(job):
    name, column, row = job
    layer, along = METALS[name]
    across = "y" if along == "x" else "x"
    tile = pya.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
    halo = tile.enlarged(units(HALO), units(HALO))

    # keep-outs
    drawn = (shapes(layer, 0, halo) + shapes(layer, 2, halo) + shapes(layer, 22, halo)).merged()
    blocked = drawn.sized(units(METAL_SPACE))
    blocked += shapes(layer, 23, halo) + shapes(layer, 24, halo) + shapes(*NO_METAL_FILLER, halo)
    blocked += shapes(*TRANS, halo).sized(units(TRANS_SPACE))
    blocked += guards[name] & pya.Region(halo)
    edge = units(FILL_SPACE) // 2
    free = (inside & pya.Region(tile.enlarged(-edge, -edge))) - blocked

    # A slanted edge (seal ring and pad corners) goes with a grid-aligned box around it, so that every piece
    # has right angles and stays on the 5 nm grid.
    slanted = pya.Region()
    for item in free.edges().with_angle(pya.Edges.OrthoEdges, True).each():
        box = item.bbox()
        slanted.insert(pya.Box(box.left // grid * grid - grid, box.bottom // grid * grid - grid,
                               -(-box.right // grid) * grid + grid, -(-box.top // grid) * grid + grid))
    free = opened(free - slanted, units(MIN_WIDTH))
    if free.is_empty():
        return []

    # pieces at most 5 um long along the routing direction, bars where the free space is wider than a piece
    cut_pitch = units(CUT_PITCH)
    space = units(FILL_SPACE)
    reach = units(MAX_WIDTH) // 2
    if across == "y":
        wide = free.sized(0, -reach, 2).sized(0, reach, 2)
    else:
        wide = free.sized(-reach, 0, 2).sized(reach, 0, 2)
    pieces = free - bands(halo, along, cut_pitch, space)
    pieces -= bands(halo, across, units(OPEN_PITCH), units(OPEN_PITCH - OPEN_BAR)) & wide
    pieces = opened(pieces, units(MIN_WIDTH))
    large = pieces.with_bbox_max(units(MAX_WIDTH) + 1, None, False)
    if not large.is_empty():
        pieces -= large
        large = opened(large - bands(halo, across, cut_pitch, space), units(MIN_WIDTH))
        pieces += large.with_bbox_max(0, units(MAX_WIDTH) + 1, False)

    # Opening leaves a narrow neck where two squares overlap at a corner, so a piece with one is dropped, as is
    # a piece too close to another.
    errors = pieces.space_check(space).polygons(1)
    errors += pieces.width_check(units(MIN_WIDTH)).polygons(1)
    if not errors.is_empty():
        pieces -= pieces.interacting(errors)

    # columns of pieces up to the target density of the tile
    room = TARGET * (die & pya.Region(tile)).area() - (drawn & pya.Region(tile)).area()
    if room <= 0:
        return []
    columns = {}
    for piece in pieces.each():
        centre = piece.bbox().center()
        key = (centre.x if along == "x" else centre.y) // cut_pitch
        columns.setdefault(key, []).append(piece)
    keys = sorted(columns)
    kept = []
    for index in spread(len(keys)):
        if room <= 0:
            break
        for piece in columns[keys[index]]:
            kept.append(piece)
            room -= piece.area()
    return [str(piece) for piece in kept]


seal = pya.Region(top.begin_shapes_rec(layout.find_layer(*EDGE_SEAL)))
inside = seal.merged().holes()
if inside.is_empty():
    fail("the EdgeSeal shapes enclose no area")
bounds = inside.bbox()
jobs = [(name, column, row) for name in METALS
        for row in range(bounds.bottom // step, bounds.top // step + 1)
        for column in range(bounds.left // step, bounds.right // step + 1)]

# tiles in parallel, shapes written in tile order
start = time.time()
with multiprocessing.get_context("fork").Pool(int(globals().get("threads", 1))) as pool:
    results = pool.map(fill_tile, jobs, chunksize=1)
for name in METALS:
    layer = METALS[name][0]
    target = top.shapes(layout.layer(layer, 22))
    count = area = 0
    for job, polygons in zip(jobs, results):
        if job[0] != name:
            continue
        for text in polygons:
            polygon = pya.Polygon.from_s(text)
            target.insert(polygon.bbox() if polygon.is_box() else polygon)
            area += polygon.area()
        count += len(polygons)
    print(f"{name}: {count} fill shapes, {area / die.area() * 100:.1f}% of the die")
print(f"metal fill took {time.time() - start:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)  # noqa: F821
print(f"wrote {output}")  # noqa: F821
