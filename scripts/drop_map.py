#!/usr/bin/env python3
"""Drop map of one supply net from sign-off's static drop analysis."""

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--bin", type=float, default=20.0, help="square side, um")
    args = parser.parse_args()

    # Read every terminal's voltage
    worst = {}
    count = 0
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"error: unreadable row {row} in {args.voltages}")
            drop = volts if args.ground else args.supply - volts
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if not count:
        sys.exit(f"error: no terminals in {args.voltages}")

    # Print the worst drop of each square, north row first, in mV
    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    print(f"drop map of {Path(args.voltages).name}: {count} terminals, worst in each {args.bin:g} um square, mV")
    for row in reversed(range(rows)):
        cells = [f"{1000 * worst[(column, row)]:5.1f}" if (column, row) in worst else "    ." for column in range(columns)]
        print(f"y {row * args.bin:5.0f}  " + " ".join(cells))
    peak = max(worst.values())
    print(f"worst {1000 * peak:.1f} mV, {100 * peak / args.supply:.3f}% of {args.supply} V")


if __name__ == "__main__":
    main()
