#!/usr/bin/env python3
"""Modeled clock latency inside each memory, from the kit's views."""

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

MEMORIES = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_2048x39")
CLOCK_PINS = ("clk", "rclk", "wclk")
REPEATERS = ("BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L")
LINE_LAYER = "M4"
INPUT_SLEW = 20.0  # ps, a leaf edge of the tree at the macro pin
MAX_SLEW = 60.0  # ps, the clock slew limit at sink pins


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def macro_geometry(lef_path, name):
    text = Path(lef_path).read_text()
    body = re.search(rf"^MACRO {name}\b(.*?)^END {name}", text, re.S | re.M)
    if not body:
        raise ValueError(f"{lef_path}: no macro {name}")
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body.group(1), re.S | re.M):
        if pin in CLOCK_PINS:
            x0, y0, x1, y1 = (float(value) for value in re.search(
                r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body).groups())
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise ValueError(f"{lef_path}: {name} has no clock pin")
    return width, height, pins


def layer_rc(set_rc_path, layer):
    text = Path(set_rc_path).read_text()
    found = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text)
    if not found:
        raise ValueError(f"{set_rc_path}: no values for {layer}")
    # kohm and fF per um in the session's units
    return float(found.group(1)) * 1000.0, float(found.group(2))


def parse_table(block, name):
    found = re.search(rf"{name}\s*\(\w+\)\s*\{{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      rf"\s*values\s*\((.*?)\);", block, re.S)
    if not found:
        raise ValueError(f"no table {name}")
    index_1 = [float(value) for value in found.group(1).split(",")]
    index_2 = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
    return index_1, index_2, rows


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def bracket(axis, value):
        for position in range(len(axis) - 2):
            if value < axis[position + 1]:
                return position
        return len(axis) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    s = (slew - index_1[row]) / (index_1[row + 1] - index_1[row])
    c = (load - index_2[column]) / (index_2[column + 1] - index_2[column])
    low = rows[row][column] * (1 - c) + rows[row][column + 1] * c
    high = rows[row + 1][column] * (1 - c) + rows[row + 1][column + 1] * c
    return low * (1 - s) + high * s


def repeater_model(text, repeater):
    start = text.find(f"cell ({repeater})")
    if start < 0:
        raise ValueError(f"no cell {repeater}")
    block = text[start:text.find("\n  cell (", start + 10)]
    capacitance = float(re.search(r"pin \(A\).*?\bcapacitance : ([\d.]+);", block, re.S).group(1))
    timing = block[block.find("pin (Y)"):]
    tables = {name: parse_table(timing, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    return capacitance, tables


def line_delay(length, segments, resistance, capacitance, input_cap, tables):
    """50% delay of a line of equal segments, each driven by a repeater, ending at a repeater's input."""
    piece = length / segments
    wire_r = resistance * piece / 1000.0  # kohm
    wire_c = capacitance * piece  # fF
    load = wire_c + input_cap
    slew = INPUT_SLEW
    total = 0.0
    worst = 0.0
    for _ in range(segments):
        cell = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
        edge = (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
        wire = 0.38 * wire_r * wire_c + 0.69 * wire_r * input_cap  # kohm x fF = ps
        total += cell + wire
        slew = math.hypot(edge, 2.2 * wire)
        worst = max(worst, slew)
    return total, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    resistance, capacitance = layer_rc(platform / "setRC.tcl", LINE_LAYER)
    library = read_text(platform / "lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
    repeaters = {name: repeater_model(library, name) for name in REPEATERS}
    library = read_text(platform / "lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz")
    fast_repeaters = {name: repeater_model(library, name) for name in REPEATERS}
    print(f"macro_latency: {LINE_LAYER} {resistance:.1f} ohm/um {capacitance:.3f} fF/um, "
          f"LVT buffers at the slow corner")

    results = {}
    for name in MEMORIES:
        width, height, pins = macro_geometry(platform / f"lef/{name}.lef", name)
        # farthest corner of the array from the clock pin
        px, py = next(iter(pins.values()))
        length = max(abs(px - x) + abs(py - y) for x in (0, width) for y in (0, height))
        # fastest line of one buffer size whose edges stay within the clock slew limit
        options = []
        for repeater, (input_cap, tables) in repeaters.items():
            for count in range(1, 21):
                delay, slew = line_delay(length, count, resistance, capacitance, input_cap, tables)
                if slew <= MAX_SLEW:
                    options.append((delay, count, slew, repeater))
        if not options:
            sys.exit(f"error: no line for {name} keeps its slew within {MAX_SLEW} ps")
        delay, segments, slew, repeater = min(options)
        # the same line built at the fast corner
        fast_cap, fast_tables = fast_repeaters[repeater]
        fast_delay, _ = line_delay(length, segments, resistance, capacitance, fast_cap, fast_tables)
        results[name] = {
            "size_um": [width, height],
            "clock_pins": sorted(pins),
            "line_um": round(length, 2),
            "repeater": repeater,
            "segments": segments,
            "slew_ps": round(slew, 1),
            "latency_ps": round(delay, 1),
            "latency_fast_ps": round(fast_delay, 1),
        }
        print(f"macro_latency: {name}: {length:.1f} um in {segments} segments of {repeater}, "
              f"{delay:.1f} ps (fast corner {fast_delay:.1f} ps), slew {slew:.1f} ps")

    source = (f"fastest repeated {LINE_LAYER} line from the clock pin to the far corner of the array, "
              f"LVT buffers at SS 0.63 V 100 C (and the same line at FF 0.77 V 0 C), edges within {MAX_SLEW:.0f} ps, "
              f"wire values of the platform's setRC.tcl")
    Path(args.json).write_text(json.dumps({"source": source, "memories": results}, indent=1) + "\n")
    lines = ["# Modeled clock latency inside the memories, written by scripts/macro_latency.py"]
    for name, result in results.items():
        lines.append(f"dict set ::macro_latency {name} {result['latency_ps']}")
        lines.append(f"dict set ::macro_latency_fast {name} {result['latency_fast_ps']}")
    lines.append(f"set ::macro_latency_source {{{source}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
