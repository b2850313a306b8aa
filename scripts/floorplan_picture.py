#!/usr/bin/env python3
"""Floorplan picture of a placed or routed layout, cells coloured by unit."""

import argparse
import itertools
import json
import math
import re
import subprocess
import sys
import tempfile
from array import array
from pathlib import Path

from check_floorplan import read_def as read_layout

SCALE = 3.0  # pixels per um
SMOOTHING = 1.0  # um on each side of a pixel
DENSE = 0.22  # share of the window covered by cells
SPARSE = 0.05
FONT = "DejaVu-Sans"
WEST_MARGIN = 124
EAST_MARGIN = 80
LEGEND_WIDTH = 300

# units in data-flow order, first match wins
UNITS = [
    ("Parser and input control", "#16358a", r"u_input\.(u_parser\.|[^.]+$)"),
    ("Configuration registers", "#62b8ec", r"u_input\.u_config\."),
    ("Schedule planner", "#8f63c9", r"u_input\.u_planner\."),
    ("Transposer", "#139e8c", r"u_input\.u_transposer\."),
    ("Channel syndrome", "#3d74d6", r"u_input\.u_syndrome\."),
    ("Sequencer", "#5cb84a", r"u_sequencer\.(?!u_mode_controller\.)"),
    ("Mode controller", "#1c6b26", r"u_sequencer\.u_mode_controller\."),
    ("Lane node processors", "#f0a000", r"u_datapath\.g_lane\["),
    ("Rotators and check updates", "#d9501e", r"u_datapath\."),
    ("Output", "#c2358c", r"u_output\."),
    ("Memory ports", "#8a6440", r"g_(check_row|sign_bank|llr_slot)\["),
    ("Top-level logic", "#5e5e5e", r"[^.]+$"),
]

# drawn faint, and checked before the units
FAINT = [
    ("Clock tree", "#a9a9a9", r"(clkbuf_|clock_trunk_buffer|macro_tap)"),
    ("Hold and repair buffers", "#d4d4d4", r"(hold|rebuffer|input|output|load_slew|scan_out_buffer_?)\d+$"),
]

# memory roles: legend, fill, instance pattern, label
MEMORIES = [
    ("Check state (row.part)", "#f3e2bd", r"g_check_row\[(\d+)\]\.g_check_part\[(\d+)\]", "check {}.{}"),
    ("Edge signs (bank.part)", "#e8d6f0", r"g_sign_bank\[(\d+)\]\.g_sign_part\[(\d+)\]", "signs {}.{}"),
    ("Channel LLRs (slot.half)", "#d3e8d6", r"g_llr_slot\[(\d+)\]\.g_llr_half\[(\d+)\]", "channel LLRs {}.{}"),
]

# pin groups: label, colour, name pattern
PINS = [
    ("in_*", UNITS[0][1], r"in_"),
    ("scan_in, scan_en", "#555555", r"scan_(in|en)\b"),
    ("out_*", "#c2358c", r"out_"),
    ("scan_out", "#555555", r"scan_out\b"),
    ("clk", "#000000", r"clk\b"),
    ("rst_n", "#000000", r"rst_n\b"),
]

PIN_MARK = "#303030"
SPARE_MARK = "#000000"
USED_MARK = "#ffe000"

SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_lef(paths):
    """Size, class and, for blocks, signal pin centres of each master."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size:
                continue
            kind = " ".join(kind.group(1).split()) if kind else "CORE"
            pins = []
            if kind.startswith("BLOCK"):
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                    if rect and not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                        x0, y0, x1, y1 = (float(value) for value in rect.groups())
                        pins.append(((x0 + x1) / 2, (y0 + y1) / 2))
            masters[name] = (float(size.group(1)), float(size.group(2)), kind, pins)
    return masters


def read_def(path):
    """Die, components and signal pins, in um."""
    design = read_layout(path)
    components = [(name.replace("\\", ""), item["master"], item["x"], item["y"], item["orient"])
                  for name, item in design["components"].items() if item["x"] is not None]
    pins = [(name, pin["x"], pin["y"]) for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and pin["x"] is not None]
    return tuple(design["die"]), components, pins


def blur(grid, width, height, radius):
    """Box sum over a square window, as two running sums."""
    out = array("d", grid)
    for span, count, rows in ((width, height, True), (height, width, False)):
        high = [min(span, index + radius + 1) for index in range(span)]
        low = [max(0, index - radius) for index in range(span)]
        for line in range(count):
            if rows:
                values = out[line * width:(line + 1) * width]
            else:
                values = out[line::width]
            sums = list(itertools.accumulate(values, initial=0.0))
            summed = array("d", [sums[a] - sums[b] for a, b in zip(high, low)])
            if rows:
                out[line * width:(line + 1) * width] = summed
            else:
                out[line::width] = summed
    return out


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def tint(colour, share):
    return tuple(round(255 - (255 - value) * share) for value in rgb(colour))


def quote(text):
    return "'" + text.replace("'", "\\'") + "'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--run", required=True, help="run name for the caption")
    parser.add_argument("--colors", type=int, default=64)
    parser.add_argument("--title", default="ldpc_decoder", help="cell name for the caption")
    parser.add_argument("--record", help="JSON record of the spares that an ECO used, drawn apart")
    args = parser.parse_args()

    print(f"floorplan_picture: reading {args.def_file}")
    try:
        masters = read_lef(args.lef)
        die, components, pins = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"floorplan_picture: FAIL input: {error}")
        return 1
    unknown = sorted({master for _, master, *_ in components if master not in masters})
    if unknown:
        print(f"floorplan_picture: FAIL input: no LEF for {', '.join(unknown[:5])}")
        return 1

    # Sort components into memories, units and faint cells
    groups = FAINT + UNITS
    patterns = [re.compile(pattern) for _, _, pattern in groups]
    counts = [0] * len(groups)
    cells = []
    memories = []
    spares = {}
    for name, master, x, y, orient in components:
        width, height, kind, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind.startswith("BLOCK"):
            memories.append((name, master, x, y, width, height, orient))
            continue
        if kind.startswith(SKIPPED_CLASSES):
            continue
        if name.startswith("spare_"):
            spares[name] = (x + width / 2, y + height / 2)
            continue
        group = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), len(groups) - 1)
        counts[group] += 1
        cells.append((group, x, y, width, height))
    print(f"floorplan_picture: {len(cells)} cells, {len(memories)} memories, {len(spares)} spares, {len(pins)} pins")
    used_spares = set()
    if args.record:
        try:
            used_spares = {entry["instance"] for entry in json.load(open(args.record))["spares"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"floorplan_picture: FAIL input: {args.record}: {error}")
            return 1
        if used_spares - set(spares):
            print(f"floorplan_picture: FAIL input: {', '.join(sorted(used_spares - set(spares))[:3])} not in the layout")
            return 1

    # Spread cell area over the pixels of the die
    left, bottom, right, top = die
    width = math.ceil((right - left) * SCALE)
    height = math.ceil((top - bottom) * SCALE)
    grids = [array("d", bytes(8 * width * height)) for _ in groups]
    for group, x, y, cell_width, cell_height in cells:
        x0 = (x - left) * SCALE
        x1 = x0 + cell_width * SCALE
        y0 = (top - y - cell_height) * SCALE
        y1 = y0 + cell_height * SCALE
        grid = grids[group]
        for row in range(max(0, int(y0)), min(height, math.ceil(y1))):
            cover_y = min(y1, row + 1) - max(y0, row)
            for column in range(max(0, int(x0)), min(width, math.ceil(x1))):
                grid[row * width + column] += cover_y * (min(x1, column + 1) - max(x0, column))

    # Colour each pixel by the unit with most area around it
    radius = round(SMOOTHING * SCALE)
    window = (2 * radius + 1) ** 2
    used = [index for index, count in enumerate(counts) if count]
    faint = [index for index in used if index < len(FAINT)]
    main_units = [index for index in used if index >= len(FAINT)]
    sums = {index: blur(grids[index], width, height, radius) for index in used}
    palette = {}
    for index in used:
        colour = groups[index][1]
        palette[index, "dense"] = bytes(rgb(colour))
        palette[index, "sparse"] = bytes(tint(colour, 0.45))
    white = bytes((255, 255, 255))
    raster = bytearray()
    for pixel in range(width * height):
        areas = [sums[index][pixel] for index in main_units]
        total = sum(areas)
        if total >= SPARSE * window:
            best = main_units[max(range(len(areas)), key=areas.__getitem__)]
            raster += palette[best, "dense" if total >= DENSE * window else "sparse"]
            continue
        areas = [sums[index][pixel] for index in faint]
        if areas and sum(areas) >= SPARSE * window:
            raster += palette[faint[max(range(len(areas)), key=areas.__getitem__)], "dense"]
        else:
            raster += white

    # Place the die on a canvas with margins and a legend
    canvas_width = WEST_MARGIN + width + EAST_MARGIN + LEGEND_WIDTH
    canvas_height = 24 + height + 56
    origin_x, origin_y = WEST_MARGIN, 24
    canvas = bytearray(white * (canvas_width * canvas_height))
    for row in range(height):
        start = ((origin_y + row) * canvas_width + origin_x) * 3
        canvas[start:start + width * 3] = raster[row * width * 3:(row + 1) * width * 3]

    def point(x, y):
        return origin_x + (x - left) * SCALE, origin_y + (top - y) * SCALE

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, round(y0)), min(canvas_height, round(y1))):
            first = max(0, round(x0))
            last = min(canvas_width, round(x1))
            canvas[(row * canvas_width + first) * 3:(row * canvas_width + last) * 3] = colour * (last - first)

    # Fill the memories and mark their signal pins
    roles = [(re.compile(pattern), fill, label) for _, fill, pattern, label in MEMORIES]
    labels = []
    pin_colour = bytes(rgb(PIN_MARK))
    for name, master, x, y, memory_width, memory_height, orient in memories:
        fill, label = "#e0e0e0", master
        for pattern, role_fill, role_label in roles:
            found = pattern.match(name)
            if found:
                fill, label = role_fill, role_label.format(*found.groups())
                break
        x0, y0 = point(x, y + memory_height)
        x1, y1 = point(x + memory_width, y)
        paint(x0, y0, x1, y1, bytes(rgb(fill)))
        labels.append((label, x0, y0, x1, y1))
        flip_x = orient in ("S", "FN")
        flip_y = orient in ("S", "FS")
        if orient not in ("N", "S", "FN", "FS"):
            continue
        for pin_x, pin_y in masters[master][3]:
            pin_x = memory_width - pin_x if flip_x else pin_x
            pin_y = memory_height - pin_y if flip_y else pin_y
            px, py = point(x + pin_x, y + pin_y)
            edge = min((pin_x, "west"), (memory_width - pin_x, "east"), (pin_y, "south"),
                       (memory_height - pin_y, "north"))[1]
            if edge == "west":
                paint(px, py - 0.5, px + 3, py + 0.5, pin_colour)
            elif edge == "east":
                paint(px - 3, py - 0.5, px, py + 0.5, pin_colour)
            elif edge == "south":
                paint(px - 0.5, py - 3, px + 0.5, py, pin_colour)
            else:
                paint(px - 0.5, py, px + 0.5, py + 3, pin_colour)

    draw = [f"font {quote(FONT)}", "stroke-width 1"]

    # Mark each spare group at its centre, and each spare that the ECO used
    centres = {}
    for name, (x, y) in spares.items():
        centres.setdefault(name.split("_")[1], []).append((x, y))
    draw += ["fill none", f"stroke {quote(SPARE_MARK)}"]
    for members in centres.values():
        px, py = point(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        draw.append(f"rectangle {px - 3:.1f},{py - 3:.1f} {px + 3:.1f},{py + 3:.1f}")
    draw += [f"stroke {quote(SPARE_MARK)}", f"fill {quote(USED_MARK)}"]
    for name in sorted(used_spares):
        px, py = point(*spares[name])
        draw.append(f"rectangle {px - 3:.1f},{py - 3:.1f} {px + 3:.1f},{py + 3:.1f}")

    # Outline the die and memories, and label the memories
    x0, y0 = point(left, top)
    x1, y1 = point(right, bottom)
    draw += ["fill none", "stroke '#808080'", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "font-size 11"]
    for label, x0, y0, x1, y1 in labels:
        draw += ["fill none", "stroke '#404040'", f"rectangle {x0:.1f},{y0:.1f} {x1 - 1:.1f},{y1 - 1:.1f}",
                 "stroke none", "fill '#202020'", "text-anchor middle", "push graphic-context",
                 f"translate {(x0 + x1) / 2 + 4:.1f},{(y0 + y1) / 2:.1f}", "rotate -90",
                 f"text 0,0 {quote(label)}", "pop graphic-context"]

    # Mark the pins and name their groups
    draw += ["font-size 12", "stroke-width 1"]
    south_labels = 0
    for label, colour, pattern in PINS:
        members = [(x, y) for name, x, y in pins if re.match(pattern, name)]
        if not members:
            continue
        draw.append(f"stroke {quote(colour)}")
        sides = []
        for x, y in members:
            px, py = point(x, y)
            distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
            side = min(distances, key=distances.get)
            sides.append(side)
            if side == "west":
                draw.append(f"line {px - 7:.1f},{py:.1f} {px:.1f},{py:.1f}")
            elif side == "east":
                draw.append(f"line {px:.1f},{py:.1f} {px + 7:.1f},{py:.1f}")
            elif side == "south":
                draw.append(f"line {px:.1f},{py:.1f} {px:.1f},{py + 7:.1f}")
            else:
                draw.append(f"line {px:.1f},{py - 7:.1f} {px:.1f},{py:.1f}")
        side = max(set(sides), key=sides.count)
        xs = [point(x, y)[0] for x, y in members]
        ys = [point(x, y)[1] for x, y in members]
        middle_y = (min(ys) + max(ys)) / 2
        draw += ["stroke none", f"fill {quote(colour)}"]
        if side == "west":
            draw += ["text-anchor end", f"text {origin_x - 12},{middle_y + 4:.1f} {quote(label)}"]
        elif side == "east":
            draw += ["text-anchor start", f"text {origin_x + width + 12},{middle_y + 4:.1f} {quote(label)}"]
        else:
            south_labels += 1
            draw += ["text-anchor start", f"text {min(xs):.1f},{origin_y + height + 6 + 13 * south_labels} {quote(label)}"]

    # Add a 50 um scale bar
    bar_y = origin_y + height + 20
    bar_x = origin_x + width - 50 * SCALE
    draw += ["stroke '#000000'", "stroke-width 2", f"line {bar_x:.1f},{bar_y} {bar_x + 50 * SCALE:.1f},{bar_y}",
             "stroke none", "fill '#000000'", "text-anchor middle",
             f"text {bar_x + 25 * SCALE:.1f},{bar_y + 16} '50 um'"]

    # Write the caption and legend
    legend_x = origin_x + width + EAST_MARGIN
    line_y = origin_y + 12
    draw += ["text-anchor start", "fill '#000000'", "font-size 15", f"text {legend_x},{line_y} {quote(args.title)}"]
    caption = [f"run {args.run}", f"from {Path(args.def_file).name}",
               f"die {right - left:.2f} x {top - bottom:.2f} um",
               "routing, fill and taps hidden", "drawn by scripts/floorplan_picture.py"]
    draw.append("font-size 12")
    for text in caption:
        line_y += 17
        draw.append(f"text {legend_x},{line_y} {quote(text)}")
    line_y += 14

    def entry(colour, text, count=None, outline=False):
        nonlocal line_y
        line_y += 19
        stroke = "'#404040'" if outline else "none"
        draw.extend([f"fill {quote(colour)}", f"stroke {stroke}",
                     f"rectangle {legend_x},{line_y - 11} {legend_x + 14},{line_y + 2}",
                     "stroke none", "fill '#000000'", f"text {legend_x + 22},{line_y} {quote(text)}"])
        if count is not None:
            draw.extend(["text-anchor end", f"text {legend_x + LEGEND_WIDTH - 24},{line_y} '{count:,}'",
                         "text-anchor start"])

    draw += ["text-anchor end", f"text {legend_x + LEGEND_WIDTH - 24},{line_y} 'cells'", "text-anchor start"]
    for index in main_units:
        entry(groups[index][1], groups[index][0], counts[index])
    line_y += 8
    for index in faint:
        entry(groups[index][1], groups[index][0], counts[index])
    line_y += 8
    for legend, fill, _, _ in MEMORIES:
        entry(fill, legend, outline=True)
    entry(PIN_MARK, "Memory signal pins")
    if spares:
        line_y += 8
        entry("#ffffff", "Spare groups", len(centres), outline=True)
        if args.record:
            entry(USED_MARK, "Spares used by the ECO", len(used_spares), outline=True)
    line_y += 30
    draw.append(f"text {legend_x},{line_y} 'Pale: cells cover under {DENSE:.0%} of the area'")

    # Render and reduce to a small palette
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "canvas.ppm"
        raw.write_bytes(f"P6 {canvas_width} {canvas_height} 255\n".encode() + bytes(canvas))
        command = ["convert", str(raw), "-draw", "\n".join(draw), "+dither", "-colors", str(args.colors),
                   "-strip", "-define", "png:exclude-chunks=date,time", f"PNG8:{args.png}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            print(f"floorplan_picture: FAIL drawing: {error}")
            return 1
    if result.returncode != 0 or result.stderr.strip():
        print(f"floorplan_picture: FAIL drawing: {result.stderr.strip()[:500]}")
        return 1
    size = Path(args.png).stat().st_size
    print(f"floorplan_picture: wrote {args.png} ({canvas_width} x {canvas_height}, {size / 1000:.0f} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
