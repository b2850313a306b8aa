#!/usr/bin/env python3
"""Layers that differ between two GDS files."""

import argparse
import sys
from collections import defaultdict

import klayout.db as db

# Layer numbers of the kit's layer properties, by name
NAMES = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect", 16: "LIG",
    17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT",
}
# Metal and via layers that a change in the routing may touch
ALLOWED = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"}


def layer_name(key):
    return f"{key[0]}/{key[1]} ({NAMES.get(key[0], 'unnamed')})"


def own_region(layout, cell, key):
    """Shapes of one cell on one layer, without its instances."""
    index = layout.find_layer(*key)
    region = db.Region() if index is None else db.Region(cell.shapes(index))
    region.merge()
    return region


def placements(cell):
    """Instances of a cell as (cell name, transformation) with their counts."""
    found = defaultdict(int)
    for instance in cell.each_inst():
        name = instance.cell.name
        for index in range(max(1, instance.size())):
            found[(name, str(instance.cplx_trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="ldpc_decoder")
    parser.add_argument("--csv", help="table of the layers that differ")
    parser.add_argument("--threads", type=int, default=1, help="kept for the make targets; the XOR runs on one")
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            print(f"FAIL  {path}: no cell {args.top}")
            return 1
        layouts.append((layout, cell))
    (before, top_before), (after, top_after) = layouts
    keys = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})
    print(f"gds_xor: {len(keys)} layers in {args.before} and {args.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"FAIL  the database units differ ({before.dbu} and {after.dbu})")
        return 1

    # Compare the instances of the top cell, which carry every cell's layers
    differs = defaultdict(lambda: [0, 0.0])
    placed_before, placed_after = placements(top_before), placements(top_after)
    moved = [key for key in set(placed_before) | set(placed_after)
             if placed_before.get(key, 0) != placed_after.get(key, 0)]
    print(f"gds_xor: {sum(placed_before.values())} and {sum(placed_after.values())} instances in the top cell, "
          f"{len(moved)} placements differ")
    moved_cells = {name for name, _ in moved}
    by_cell = defaultdict(int)
    for name, _ in moved:
        by_cell[name] += 1
    for name in sorted(by_cell, key=lambda name: -by_cell[name]):
        print(f"  {by_cell[name]:6d} placements of {name} differ")

    # Compare each child cell's own shapes, and take the layers of any cell
    # that is placed differently
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    for name in sorted(names - {args.top}):
        cell_before, cell_after = before.cell(name), after.cell(name)
        if cell_before is None or cell_after is None:
            print(f"  cell {name} is in one GDS only")
            moved_cells.add(name)
            continue
        for key in keys:
            xor = own_region(before, cell_before, key) ^ own_region(after, cell_after, key)
            if xor.count():
                differs[key][0] += xor.count()
                differs[key][1] += xor.area() * before.dbu ** 2
                print(f"  cell {name} differs on {layer_name(key)}")
    for name in sorted(moved_cells):
        layout, cell = (before, before.cell(name)) if before.cell(name) is not None else (after, after.cell(name))
        for key in keys:
            index = layout.find_layer(*key)
            if index is not None and not cell.bbox_per_layer(index).empty():
                differs[key][0] += 1

    # XOR the top cell's own shapes, the routing, layer by layer
    for key in keys:
        xor = own_region(before, top_before, key) ^ own_region(after, top_after, key)
        if xor.count():
            differs[key][0] += xor.count()
            differs[key][1] += xor.area() * before.dbu ** 2
    for key in keys:
        count, area = differs.get(key, (0, 0.0))
        state = "differs" if count else "same"
        print(f"  {key[0]:3d}/{key[1]:<3d} {NAMES.get(key[0], 'unnamed'):9s} {state:8s} {count:7d} shapes "
              f"{area:10.4f} um2", flush=True)

    # Judge: only metal and via layers up to M7 may differ
    changed = [key for key in keys if differs.get(key, (0, 0))[0]]
    wrong = [layer_name(key) for key in changed if NAMES.get(key[0]) not in ALLOWED]
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("layer,datatype,name,shapes,area_um2\n")
            for key in changed:
                out.write(f"{key[0]},{key[1]},{NAMES.get(key[0], 'unnamed')},{differs[key][0]},{differs[key][1]:.4f}\n")
    print(f"gds_xor: {len(changed)} layers differ: {', '.join(layer_name(key) for key in changed) or 'none'}")
    if wrong:
        print(f"FAIL  layers outside the metal and via layers up to M7 differ: {', '.join(wrong)}")
        return 1
    print("PASS  only metal and via layers up to M7 differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
