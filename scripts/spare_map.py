#!/usr/bin/env python3
"""Spare cell map of a layout."""

import argparse
import csv
import sys
from pathlib import Path

from check_spares import InputError, read_def, read_lefs, read_record, spares_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the sizes of the spare cells")
    parser.add_argument("--record", help="JSON record of the spares that an ECO used")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    # Read the layout
    print(f"spare_map: reading {args.def_file}")
    try:
        macros, _ = read_lefs(args.lef)
        used = read_record(args.record) if args.record else {}
        layout = read_def(args.def_file)
        spares, problems = spares_of(layout, macros)
    except InputError as error:
        print(f"spare_map: {error}")
        return 1
    # Refuse an incomplete map
    problems += [f"{name}: in the record and not a spare cell of the layout" for name in used if name not in spares]
    problems += [f"{name}: not placed" for name, spare in spares.items() if not spare.component.placed]
    if not spares:
        problems.append("no spare cells")
    if problems:
        for problem in problems:
            print(f"spare_map: {problem}")
        return 1

    # Write the placement origins, in um, group by group
    units = layout.units
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "x_um", "y_um", "group", "state"])
        for name, spare in sorted(spares.items(), key=lambda item: (item[1].group, item[0])):
            component = spare.component
            writer.writerow([name, component.master, f"{component.x / units:.3f}", f"{component.y / units:.3f}",
                             spare.group, "used" if name in used else "free"])
    groups = {spare.group for spare in spares.values()}
    print(f"spare_map: {len(spares)} spare cells in {len(groups)} groups, {len(used)} used, written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
