import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ALLOWED = re.compile(r"^(Metal[1-5]\.(drawing|pin|filler)|Via[1-4]\.drawing)$")
ALLOWED_COUNT = 5 * 3 + 4


class Failed(Exception):
    pass


def kit_layers():
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    if not os.environ.get("PDK_ROOT"):
        raise Failed("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failed(f"cannot read the kit's layer table: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    allowed = {key for key, name in names.items() if ALLOWED.match(name)}
    if len(allowed) != ALLOWED_COUNT:
        raise Failed(f"{path} gives {len(allowed)} Metal1 to Metal5 and Via1 to Via4 layers, not {ALLOWED_COUNT}")
    return names, allowed


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failed(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Failed(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def fixed_cells(layout, allowed):
    """Cells with a shape on a layer that may not change, directly or in a cell below."""
    fixed = set()
    indexes = [index for key, index in layers_of(layout).items() if key not in allowed]
    for cell in map(layout.cell, layout.each_cell_bottom_up()):
        if any(not cell.shapes(index).is_empty() for index in indexes) or \
                any(layout.cell(child).name in fixed for child in cell.each_child_cell()):
            fixed.add(cell.name)
    return fixed


def placements(layout, fixed):
    """Instances of the fixed cells, by parent: child, transformation and array, counted."""
    found = {}
    for cell in layout.each_cell():
        if cell.name not in fixed:
            continue
        counts = collections.Counter()
        for instance in cell.each_inst():
            child = instance.cell.name
            if child not in fixed:
                continue
            array = instance.cell_inst
            key = (child, str(array.cplx_trans if array.is_complex() else array.trans))
            if array.is_regular_array():
                key += (str(array.a), str(array.b), array.na, array.nb)
            counts[key] += 1
        found[cell.name] = counts
    return found


def labels(layout, cell, keys):
    """Texts of a cell's own shapes by layer."""
    found = {}
    for key in keys:
        index = layout.find_layer(*key)
        if index is None:
            continue
        texts = sorted((shape.text.string, str(shape.text.trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))
        if texts:
            found[key] = texts
    return found


def xor_layers(old, new, keys, threads):
    """Polygon count and area of the XOR of each layer on the flattened top cells, worked in the cell hierarchy."""
    store = db.DeepShapeStore()
    store.threads = threads
    dbu2 = old[0].dbu * old[0].dbu
    results = {}
    for key in keys:
        regions = [db.Region(top.begin_shapes_rec(layout.layer(*key)), store) for layout, top in (old, new)]
        difference = regions[0] ^ regions[1]
        results[key] = (difference.count(), difference.area() * dbu2)
    return results


def compare(old_path, new_path, threads):
    failures = []

    def result(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item:<22} {detail}")
        if not ok:
            failures.append(item)

    names, allowed = kit_layers()
    start = time.time()
    old = read(old_path)
    new = read(new_path)
    print(f"old {old_path}, top cell {old[1].name}")
    print(f"new {new_path}, top cell {new[1].name}")
    print(f"read in {time.time() - start:.1f} s")
    if old[0].dbu != new[0].dbu:
        raise Failed(f"database units differ: {old[0].dbu} and {new[0].dbu} um")
    result(old[1].name == new[1].name, "top cell", f"{old[1].name} and {new[1].name}")

    # cells and placements
    start = time.time()
    old_fixed = fixed_cells(old[0], allowed)
    new_fixed = fixed_cells(new[0], allowed)
    lost = sorted(old_fixed - new_fixed)
    added = sorted(new_fixed - old_fixed)
    metal_only = (old[0].cells() - len(old_fixed), new[0].cells() - len(new_fixed))
    result(not lost and not added, "cells", f"{len(old_fixed)} cells with layers that may not change; "
           f"{metal_only[0]} and {metal_only[1]} cells of the allowed layers alone"
           if not lost and not added else f"{len(lost)} gone ({', '.join(lost[:3])}), {len(added)} new ({', '.join(added[:3])})")
    old_places = placements(old[0], old_fixed)
    new_places = placements(new[0], new_fixed)
    moved = []
    count = 0
    for name in sorted(old_fixed & new_fixed):
        count += sum(old_places[name].values())
        gone = old_places[name] - new_places[name]
        came = new_places[name] - old_places[name]
        moved += [f"{name}: {key[0]} at {key[1]} gone" for key in sorted(gone)]
        moved += [f"{name}: {key[0]} at {key[1]} new" for key in sorted(came)]
    result(not moved, "placements", f"{count} instances of those cells in the same places"
           if not moved else f"{len(moved)} differ, {'; '.join(moved[:4])}")
    print(f"cells and placements in {time.time() - start:.1f} s")

    # layers on the flattened top cell
    start = time.time()
    old_layers = layers_of(old[0])
    new_layers = layers_of(new[0])
    keys = sorted(set(old_layers) | set(new_layers))
    differences = xor_layers(old, new, keys, threads)
    rows = []
    changed = []
    for key in keys:
        count, area = differences[key]
        name = names.get(key, "-")
        if key in allowed:
            verdict = "allowed"
        elif count == 0:
            verdict = "equal"
        else:
            verdict = "FAIL"
            changed.append(f"{key[0]}/{key[1]} {name}")
        rows.append(f"{key[0]:>4}/{key[1]:<4} {name:<20} {count:>12} {area:>14.3f}  {verdict}")
    print(f"XOR of {len(keys)} layers in {time.time() - start:.1f} s ({threads} threads)")
    print()
    print(f"{'layer':<9} {'name':<20} {'xor polygons':>12} {'xor um2':>14}  result")
    print("\n".join(rows))
    print()
    result(not changed, "fixed layers", f"{len(keys) - len(allowed & set(keys))} layers equal on the flattened top cell"
           if not changed else f"{len(changed)} differ, {', '.join(changed[:6])}")

    # labels outside the allowed layers, cell by cell, which with equal placements is the flattened comparison
    fixed_keys = [key for key in keys if key not in allowed]
    label_changes = [name for name in sorted(old_fixed & new_fixed)
                     if labels(old[0], old[0].cell(name), fixed_keys) != labels(new[0], new[0].cell(name), fixed_keys)]
    result(not label_changes, "labels", "equal in every cell on the layers that may not change"
           if not label_changes else f"differ in {len(label_changes)} cells, {', '.join(label_changes[:4])}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of the chip for a metal-only change.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()
    try:
        failures = compare(arguments.old, arguments.new, arguments.threads)
    except Exception as error:
        print(f"FAIL  cannot compare: {error}")
        failures = ["cannot compare"]
    print(f"compare_gds {time.time() - start:.0f} s")
    print(f"compare_gds: FAIL ({len(failures)})" if failures else "compare_gds: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
