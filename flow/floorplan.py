#!/usr/bin/env python3
"""Floorplan of ldpc_decoder on its frozen outline."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 1.08
HALO = 2.0

MEMORIES = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_2048x39")

# scan twin of each flop that synthesis maps to
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# channel widths between facing pin edges, um
CHANNEL = {"fakeregfile_64x64": 10.0, "fakeram_256x64": 12.0, "fakeram7_2048x39": 14.0}

# strip between the sign memories and the east edge, for the output unit
OUTPUT_STRIP = 10.0

# The compact slot narrows the channel memories' pin channels, and keeps the
# south-west corner free of memories for the clock and reset pins and the
# clock trunk's start.
COMPACT_CHANNEL = {"fakeregfile_64x64": 10.0, "fakeram_256x64": 12.0, "fakeram7_2048x39": 8.0}
CORNER_CLEAR = 13.0

# Compact band, west to east: the gap between the two check-state tower
# pairs, the lanes' gap in front of the sign memories' pin edge, and the
# strip left at the east edge
LANE_GAP = 12.0
SIGN_FRONT_GAP = 11.18
EAST_STRIP = 2.0
COMPACT_PLANS = ("checks-west", "signs-west")


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = Path(path).read_text()
    module = re.search(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    for master, _ in pattern.findall(module.group(0) if module else text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def scan_master(master):
    for plain, scan in SCAN_TWIN.items():
        if master.startswith(plain + "_"):
            return scan + master[len(plain):]
    return master


def cell_area(counts, sizes):
    cells = macros = 0.0
    missing = []
    for master, count in counts.items():
        size = sizes.get(scan_master(master))
        if size is None:
            missing.append(master)
            continue
        area = size[0] * size[1] * count
        if master in MEMORIES:
            macros += area
        else:
            cells += area
    return cells, macros, missing


def frozen_outline(path):
    frozen = json.loads(Path(path).read_text())
    return frozen["die"], frozen["pins"]


class Floorplan:
    def __init__(self, die_width, die_height, sizes, plan, pins):
        self.die = (die_width, die_height)
        self.core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
        self.sizes = sizes
        self.plan = plan
        self.pins = pins
        self.macros = []  # (master, indices, x, y, orientation)
        self.soft = []

    def add(self, master, indices, x, y, orientation):
        x = snap(x, SITE_WIDTH)
        y = snap(y, ROW_HEIGHT)
        self.macros.append((master, indices, x, y, orientation))
        return x, y

    def place_check_state(self, west, east):
        width, height = self.sizes["fakeregfile_64x64"]
        channel = CHANNEL["fakeregfile_64x64"]
        pair_width = 2 * width + channel
        span = east - west
        if self.plan == "spread":
            centres = [west + span * 0.25, west + span * 0.75]
        else:
            centres = [west + span * 0.5 - pair_width / 2 - HALO, west + span * 0.5 + pair_width / 2 + HALO]
        for pair, centre in enumerate(centres):
            left = centre - pair_width / 2
            for side in range(2):
                row = 2 * pair + side
                x = left if side == 0 else left + width + channel
                # a tower of three, pins into the pair's channel
                orientation = "MY" if side == 0 else "R0"
                for part in range(3):
                    y = self.core[1] + part * (height + ROW_HEIGHT * 4)
                    self.add("fakeregfile_64x64", (row, part), x, y, orientation)

    def place_signs(self):
        width, height = self.sizes["fakeram_256x64"]
        channel = CHANNEL["fakeram_256x64"]
        east = self.core[2] - OUTPUT_STRIP
        for bank in range(2):
            y = self.core[1] + bank * (height + 2 * HALO)
            # part 2 faces part 1 across a channel, part 0 faces the lanes
            x2 = east - width
            x1 = x2 - channel - width
            x0 = x1 - 2 * HALO - width
            self.add("fakeram_256x64", (bank, 0), x0, y, "R0")
            self.add("fakeram_256x64", (bank, 1), x1, y, "MY")
            self.add("fakeram_256x64", (bank, 2), x2, y, "R0")
        return x0, self.core[1] + 2 * height + 2 * HALO

    def place_channel_llrs(self, channels=CHANNEL):
        width, height = self.sizes["fakeram7_2048x39"]
        channel = channels["fakeram7_2048x39"]
        y = self.core[3] - height
        right = self.core[2]
        for slot in (1, 0):
            # facing pair, clock pins at the south end
            x_east = right - width
            x_west = x_east - channel - width
            x_west, y_snapped = self.add("fakeram7_2048x39", (slot, 0), x_west, y, "R180")
            x_east, _ = self.add("fakeram7_2048x39", (slot, 1), x_east, y, "MX")
            # keep the pin channel for wiring above the registers at its south end
            self.soft.append((x_west + width, y_snapped + 24.0, x_east, self.core[3]))
            right = x_west - 2 * HALO
        return right, y

    def place_tower_pair(self, rows, west):
        width, height = self.sizes["fakeregfile_64x64"]
        channel = COMPACT_CHANNEL["fakeregfile_64x64"]
        for side, row in enumerate(rows):
            x = west if side == 0 else west + width + channel
            # a tower of three, pins into the pair's channel
            orientation = "MY" if side == 0 else "R0"
            for part in range(3):
                y = self.core[1] + part * (height + ROW_HEIGHT * 4)
                self.add("fakeregfile_64x64", (row, part), x, y, orientation)
        return west + 2 * width + channel

    def place_sign_columns(self, west, lanes_east):
        # Columns of the two banks; the part that faces the lanes is part 0,
        # and parts 1 and 2 face each other across a pin channel
        width, height = self.sizes["fakeram_256x64"]
        channel = COMPACT_CHANNEL["fakeram_256x64"]
        if lanes_east:
            columns = [(2, west, "MY"), (1, west + width + channel, "R0"),
                       (0, west + 2 * width + channel + 2 * HALO, "MY")]
        else:
            columns = [(0, west, "R0"), (1, west + width + 2 * HALO, "MY"),
                       (2, west + 2 * width + 2 * HALO + channel, "R0")]
        for bank in range(2):
            y = self.core[1] + bank * (height + 2 * HALO)
            for part, x, orientation in columns:
                self.add("fakeram_256x64", (bank, part), x, y, orientation)
        return west + 3 * width + 2 * HALO + channel, self.core[1] + 2 * height + 2 * HALO

    def build_compact(self):
        west = snap(CORNER_CLEAR + HALO, SITE_WIDTH, up=True)
        if self.plan == "checks-west":
            east = self.place_tower_pair((0, 1), west)
            east = self.place_tower_pair((2, 3), east + LANE_GAP)
            _, sign_top = self.place_sign_columns(east + SIGN_FRONT_GAP, lanes_east=False)
        else:
            east, sign_top = self.place_sign_columns(west, lanes_east=True)
            east = self.place_tower_pair((0, 1), east + SIGN_FRONT_GAP)
            east = self.place_tower_pair((2, 3), east + LANE_GAP)
        if east + EAST_STRIP > self.core[2] + 0.01:
            sys.exit(f"error: the band reaches x {east:.2f}, past the core's east edge less {EAST_STRIP} um")
        _, llr_bottom = self.place_channel_llrs(COMPACT_CHANNEL)
        if llr_bottom < sign_top + 2 * HALO:
            sys.exit(f"error: channel memories (y {llr_bottom:.1f}) overlap the band (y {sign_top:.1f})")
        return self

    def build(self):
        if self.plan in COMPACT_PLANS:
            return self.build_compact()
        sign_west, sign_top = self.place_signs()
        self.place_check_state(self.core[0], sign_west - 4 * HALO)
        _, llr_bottom = self.place_channel_llrs()
        if llr_bottom < sign_top + 2 * HALO:
            sys.exit(f"error: channel memories (y {llr_bottom:.1f}) overlap the sign memories (y {sign_top:.1f})")
        return self

    def tcl(self):
        lines = ["# Floorplan of ldpc_decoder, written by flow/floorplan.py", ""]
        lines += [
            "# Find a macro by master and the indices in its name",
            "proc find_macro {master indices} {",
            "  foreach inst [[ord::get_db_block] getInsts] {",
            "    if {[[$inst getMaster] getName] ne $master} continue",
            "    if {[regexp -all -inline {\\d+} [$inst getName]] eq $indices} { return $inst }",
            "  }",
            "  error \"no $master with indices $indices\"",
            "}",
            "",
            "# Place the memories",
        ]
        for master, indices, x, y, orientation in self.macros:
            index_text = " ".join(str(index) for index in indices)
            lines.append(f"set inst [find_macro {master} {{{index_text}}}]")
            lines.append(f"place_macro -macro_name [$inst getName] -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
            lines.append("$inst setPlacementStatus FIRM")
        dbu = "[[ord::get_db_tech] getDbUnitsPerMicron]"
        lines += [
            "",
            "# Give every memory a halo",
            f"set halo [expr {{round({HALO} * {dbu})}}]",
            "foreach inst [[ord::get_db_block] getInsts] {",
            "  if {[[$inst getMaster] isBlock]} { odb::dbBox_create $inst $halo $halo $halo $halo }",
            "}",
            "",
            "# Keep placement out of the pin channels of the channel memories",
        ]
        for x0, y0, x1, y1 in self.soft:
            lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}} -soft")
        lines += ["", "# Place the pins where the frozen outline has them"]
        for name, pin in self.pins.items():
            lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} -location {{{pin['x']:.3f} {pin['y']:.3f}}} "
                         f"-pin_size {{{pin['size'][0]:.3f} {pin['size'][1]:.3f}}}")
        lines += [
            "foreach bterm [[ord::get_db_block] getBTerms] {",
            "  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }",
            "}",
            "",
        ]
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="frozen outline and pins")
    parser.add_argument("--plan", choices=["spread", "cluster", *COMPACT_PLANS], default="spread")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    print(f"floorplan: reading {args.netlist}")
    sizes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist)
    cells, macros, missing = cell_area(counts, sizes)
    if missing:
        sys.exit(f"error: no LEF size for {', '.join(sorted(missing)[:5])}")
    (die_width, die_height), pins = frozen_outline(args.outline)
    plan = Floorplan(die_width, die_height, sizes, args.plan, pins).build()
    core = plan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"floorplan: cells {cells:.0f} um2 with scan, memories {macros:.0f} um2")
    print(f"floorplan: frozen die {die_width:.3f} x {die_height:.3f} um, utilization {(cells + macros) / core_area:.3f}, "
          f"plan {args.plan}")

    Path(args.tcl).write_text(plan.tcl())
    Path(args.make).write_text(
        "# Outline of ldpc_decoder, written by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )
    summary = {
        "plan": args.plan,
        "die": [die_width, die_height],
        "core": list(core),
        "cell_area_with_scan": round(cells, 3),
        "macro_area": round(macros, 3),
        "utilization": round((cells + macros) / core_area, 4),
        "halo": HALO,
        "macros": [
            {"master": master, "indices": list(indices), "x": x, "y": y, "orientation": orientation}
            for master, indices, x, y, orientation in plan.macros
        ],
        "soft_blockages": plan.soft,
        "pins": len(pins),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
