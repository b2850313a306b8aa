#!/usr/bin/env python3
"""Hold a layout's cell mix to the hold-buffer and Vt targets."""

import argparse
import re
import sys
from pathlib import Path

from unit_area import lef_areas

HOLD_SHARE = 0.10  # of standard-cell area, at most
SLVT_SHARE = 0.32  # of standard cells, at most
HOLD_NAME = re.compile(r"hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    text = Path(path).read_text()
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = []
    for item in found.group(1).split(";"):
        fields = item.split()
        if len(fields) >= 3 and fields[0] == "-":
            cells.append((fields[1], fields[2]))
    if not cells:
        raise ValueError(f"{path}: no components")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"check_cells: reading {args.def_file}")
    try:
        sizes = lef_areas(args.lef)
        cells = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    standard = [(name, master) for name, master in cells
                if not master.startswith("fake") and not PHYSICAL.match(master)]
    unknown = sorted({master for _, master in standard if master not in sizes})
    if unknown:
        print(f"FAIL input: no LEF size for {', '.join(unknown[:5])}")
        return 1
    area = sum(sizes[master] for _, master in standard)
    hold = [(name, master) for name, master in standard if HOLD_NAME.search(name.split(".")[-1])]
    hold_area = sum(sizes[master] for _, master in hold)
    slvt = [master for _, master in standard if master.endswith("_SL")]
    print(f"check_cells: {len(standard)} standard cells, {area:.1f} um2")

    failed = 0
    share = hold_area / area if area else 1.0
    passed = share < HOLD_SHARE
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} hold buffers: {len(hold)} cells, {hold_area:.1f} um2, "
          f"{100 * share:.1f}% of standard-cell area (limit under {100 * HOLD_SHARE:.0f}%)")
    share = len(slvt) / len(standard)
    passed = share <= SLVT_SHARE
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} vt mix: {len(slvt)} SLVT cells, {100 * share:.1f}% of standard cells "
          f"(limit {100 * SLVT_SHARE:.0f}%)")

    print(f"check_cells: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
