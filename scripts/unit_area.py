#!/usr/bin/env python3
"""Cell count and area of a flat netlist by top-level unit instance."""

import argparse
import re
from collections import defaultdict
from pathlib import Path


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def unit_of(instance, depth):
    """Unit of an instance: its first levels, with generate loops folded into what they hold."""
    parts = instance.lstrip("\\").split(".")[:-1]
    if not parts:
        return "(top)"
    levels = []
    for part in parts:
        if part.startswith("g_") and len(levels) == 0:
            continue
        levels.append(re.sub(r"\[\d+\]", "[*]", part))
        if len(levels) == depth:
            break
    return ".".join(levels) if levels else re.sub(r"\[\d+\]", "[*]", parts[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy to report")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    cells = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, instance in pattern.findall(Path(args.netlist).read_text()):
        if master in ("module",) or master not in areas:
            continue
        unit = unit_of(instance, args.depth)
        if master.startswith("fake"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas[master]

    print(f"{'unit':40s} {'cells':>8s} {'area um2':>10s} {'macros':>6s}")
    for unit in sorted(set(cells) | set(macros), key=lambda name: -area[name]):
        print(f"{unit:40s} {cells[unit]:8d} {area[unit]:10.1f} {macros[unit]:6d}")
    print(f"{'total':40s} {sum(cells.values()):8d} {sum(area.values()):10.1f} {sum(macros.values()):6d}")


if __name__ == "__main__":
    main()
