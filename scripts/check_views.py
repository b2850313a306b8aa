#!/usr/bin/env python3
"""Hand-off views of the block at each speed grade, read as the top level reads them."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

from check_floorplan import PIN_SIDES, POWER_ONLY_LAYERS, SIGNAL_LAYERS, Report, pin_ok, pin_side
from scan_chains import CHAIN_COUNT, read_netlist, trace

EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
CORNERS = {"slow": ("SS", 0.63), "fast": ("FF", 0.77)}
MEMORY_PINS = 34
MEMORY_TYPES = {"fakeregfile_64x64", "fakeram_256x64", "fakeram7_2048x39"}
TABLE_ARCS = [("in_data", "setup"), ("in_valid", "hold"), ("out_data", "setup"), ("in_ready", "setup"),
              ("out_ready", "setup")]
# Sign-off counts a budget from the late or early arrival of one reference register rather than the
# mean, drives clk through a cell and credits the clock path that a port register shares with the
# reference register. Its port slack therefore differs from the Liberty's by up to 47 ps on single
# ports (scan_out), while a view timed at the other corner or with an ideal clock is 100 ps or more off.
SIGNOFF_GAP = 60.0
# ports that change only while the clock runs at the shift period
SHIFT_ONLY = {"scan_en"}


# LEF
def layer_shapes(text):
    shapes, layer = {}, None
    for keyword, value in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", text):
        if keyword == "LAYER":
            layer = value.strip()
        elif layer:
            shapes.setdefault(layer, []).append([float(number) for number in value.split()[-4:]])
    return shapes


def read_lef(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        macros = re.findall(r"^MACRO (\S+)", text, re.M)
        raise ValueError(f"no MACRO {cell} with a SIZE (macros: {' '.join(macros) or 'none'})")
    foreign = re.findall(r"^\s*FOREIGN (\S+)", macro.group(1), re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE (\w+)", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_shapes(body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
    obstructions = layer_shapes(obstruction.group(1)) if obstruction else {}
    return float(size.group(1)), float(size.group(2)), pins, obstructions, foreign


def covered(rects, width, height):
    """Share of the outline under the rectangles, on a 0.1 um grid."""
    columns, rows = round(width * 10), round(height * 10)
    grid = [bytearray(columns) for _ in range(rows)]
    for left, bottom, right, top in rects:
        start, stop = max(0, round(left * 10)), min(columns, round(right * 10))
        for row in range(max(0, round(bottom * 10)), min(rows, round(top * 10))):
            grid[row][start:stop] = b"\1" * (stop - start)
    return sum(sum(row) for row in grid) / (columns * rows)


# Liberty
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 4 if tokens[position + 3] == ";" else 3
                continue
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                node["groups"].append(group(name, values))
            else:
                node["attrs"][name] = values
                position += tokens[position] == ";"
        position += 1
        return node

    if tokens[:2] != ["library", "("] or "{" not in tokens[:6]:
        raise ValueError("no library group")
    position = tokens.index("{") + 1
    return group("library", [token.strip('"') for token in tokens[2:position - 2]])


def groups_below(node, kind):
    for child in node["groups"]:
        if child["kind"] == kind:
            yield child
        yield from groups_below(child, kind)


def lookup(node, templates, load):
    """Table value at the first index, or along the load axis at the given load."""
    values = [[float(number) for number in row.split(",")] for row in node["attrs"]["values"]]
    template = templates.get(node["args"][0], {})
    loads = node["attrs"].get("index_2", template.get("index_2"))
    if template.get("variable_2") != "total_output_net_capacitance" or not loads:
        return values[0][0]
    axis, row = [float(number) for number in loads[0].split(",")], values[0]
    index = next((index for index in range(len(axis) - 2) if axis[index + 1] >= load), len(axis) - 2)
    return row[index] + (load - axis[index]) / (axis[index + 1] - axis[index]) * (row[index + 1] - row[index])


def read_liberty(path, load, cell_name):
    """Library name, nominal voltage, minimum period and {pin: (direction, is clock, {arc: worst figure})};
    early arcs carry an sdf_cond."""
    library = parse_liberty(Path(path).read_text())
    templates = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    cell = next((node for node in cells if node["args"] == [cell_name]), None)
    if cell is None:
        found = " ".join(" ".join(node["args"]) for node in cells) or "none"
        raise ValueError(f"no cell {cell_name} (cells: {found})")
    pins, periods = {}, []
    for pin in groups_below(cell, "pin"):
        arcs = {}
        for arc in groups_below(pin, "timing"):
            if arc["attrs"].get("timing_type") == "minimum_period":
                periods += [float(value) for table in arc["groups"] for row in table["attrs"].get("values", [])
                            for value in row.split(",")]
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["attrs"].get("timing_type"))
            if arc["attrs"].get("timing_type") == "rising_edge":
                kind = "early" if "sdf_cond" in arc["attrs"] else "late"
            figures = [lookup(table, templates, load) for table in arc["groups"] if table["kind"] in
                       ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if kind and arc["attrs"].get("related_pin") == "clk" and figures:
                arcs[kind] = min(figures) if kind == "early" else max(figures)
        pins[pin["args"][0]] = (pin["attrs"].get("direction"), pin["attrs"].get("clock") == "true", arcs)
    name = library["args"][0] if library["args"] else None
    return name, float(library["attrs"].get("nom_voltage", "nan")), max(periods, default=None), pins


def implied_slack(direction, arcs, budget, timing):
    """Arc, figure, budget and the port slack that the figure leaves, with the budget counted from the
    mean clock arrival, for the setup and the hold check of a port."""
    period, setup_margin, hold_margin, mean = timing
    missing = math.nan
    if direction == "input":
        setup, hold = arcs.get("setup", missing), arcs.get("hold", missing)
        return {"setup": ("setup", setup, budget, period - setup_margin - budget - mean - setup),
                "hold": ("hold", hold, 0.0, mean - hold_margin - hold)}
    late, early = arcs.get("late", missing), arcs.get("early", missing)
    return {"setup": ("clk-out max", late, budget, period - setup_margin - budget + mean - late),
            "hold": ("clk-out min", early, 0.0, early - mean - hold_margin)}


# SDC
def read_period(path):
    period = re.search(r"create_clock .*-period (\S+)", Path(path).read_text())
    if not period:
        raise ValueError(f"no clock period in {path}")
    return float(period.group(1))


def read_budgets(folder, period):
    """Port budgets, load and margins of interface.sdc, with the functional period or, for the ports that
    change only in shift mode, the period of shift.sdc."""
    text = (folder / "interface.sdc").read_text()
    groups = {name: ports.split() for name, ports in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    budgets = {}
    pattern = r"^set_(?:input|output)_delay \S+ -max (\d+) (?:\$(\w+)|\[get_ports (?:\{([^}]*)\}|(\S+?))\])"
    for delay, variable, listed, single in re.findall(pattern, text, re.M):
        for port in groups.get(variable, []) if variable else (listed or single).split():
            budgets[re.sub(r"\[\*\]$", "", port)] = float(delay)
    margins = dict(re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+)", text, re.M))
    load = re.search(r"^set_load (\S+)", text, re.M)
    shift_period = read_period(folder / "shift.sdc")
    if not budgets or not load or len(margins) != 2:
        raise ValueError("no port budgets, load or uncertainty")
    periods = {port: shift_period if port in SHIFT_ONLY else period for port in budgets}
    return budgets, float(load.group(1)), periods, float(margins["setup"]), float(margins["hold"])


# Clock report
def read_clock_report(path):
    text = Path(path).read_text()
    flops = {corner: (float(mean), float(spread)) for corner, mean, spread in re.findall(
        r"^(slow|fast)\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+\d+\s+\w+$", text, re.M)}
    memory_pins = re.findall(r"^(\S+\.u_macro)\s+(\w+)\s+(slow|fast)\s+[\d.]+\s+[\d.]+", text, re.M)
    latencies = set(re.findall(r"^\s+(fake\w+)\s+[\d.]+\s+[\d.]+ ps$", text, re.M))
    return flops, memory_pins, latencies, re.search(r"^Source: \S+", text, re.M) is not None


# GDS and SPEF
def read_gds_cells(path):
    """Top cells and number of cells of a GDS, read without its shapes."""
    Path(path).open("rb").close()
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ValueError(f"KLayout's Python module is needed: {error}") from error
    layout, options = kdb.Layout(), kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    options.create_other_layers = False
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise ValueError(str(error)) from error
    return [cell.name for cell in layout.top_cells()], layout.cells()


def read_spef_design(path):
    with open(path) as spef:
        for _, line in zip(range(40), spef):
            design = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if design:
                return design.group(1)
    raise ValueError(f"no *DESIGN line in the header of {path}")


# Sign-off's worst port slacks
def read_signoff(path):
    found = {}
    for item in json.loads(Path(path).read_text())["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        match = re.match(r"(-?[\d.]+) ns .*?, (\S+) to (\S+)$", item["text"])
        if mode != "func" or not match or kind not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        port = match.group(3) if kind.startswith("output") else match.group(2)
        if "/" not in port:
            found[(corner, port, kind.split("_")[-1])] = 1000 * float(match.group(1))
    if not found:
        raise ValueError("no port slack of mode func")
    return found


def read_outline(path):
    frozen = json.loads(Path(path).read_text())
    if len(frozen.get("die", [])) != 2 or not frozen.get("pins"):
        raise ValueError(f"no die and pins in {path}")
    return frozen


def check_lef(report, views, cell, outline_file):
    lef = attempt(report, "lef", read_lef, views / f"{cell}.lef", cell)
    frozen = attempt(report, "lef outline", read_outline, outline_file)
    if not lef or not frozen:
        return set()
    width, height, pins, obstructions, foreign = lef
    die = [0.0, 0.0, width, height]

    # Name the hand-off's cell in FOREIGN too, since the top's GDS merge
    # looks the macro up by it
    report.check("lef cell", len(foreign) <= 1 and all(name == cell for name in foreign),
                 f"MACRO {cell}, " + (f"FOREIGN {' '.join(foreign)}" if foreign else "no FOREIGN")
                 + ("" if all(name == cell for name in foreign) else f" (wanted {cell})"))

    # Hold the outline to the frozen one
    outline = tuple(frozen["die"])
    report.check("lef size", (width, height) == outline,
                 f"{width} x {height} um (wanted the frozen {outline[0]} x {outline[1]})")

    # Place every signal pin on its edge and layer
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name in sorted(signals):
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        shapes = [(layer, rect) for layer, rects in pins[name]["shapes"].items() for rect in rects]
        if wanted is None or len(shapes) != 1:
            misplaced.append(f"{name} (unknown port or not one shape)")
            continue
        layer, (left, bottom, right, top) = shapes[0]
        centre = {"x": (left + right) / 2, "y": (bottom + top) / 2}
        side = pin_side(centre, die)
        if not pin_ok(centre, wanted, die) or EDGE_LAYERS.get(side) != layer:
            misplaced.append(f"{name} on {side} {layer} ({wanted} wanted)")
    report.check("lef pins", signals and not misplaced, ", ".join(misplaced[:4])
                 or f"{len(signals)} signal pins on their edges, on M4 west and east and M5 south")

    # Hold every signal pin to its frozen layer and rectangle. The frozen pins
    # are those of the layout's slot (release 1.1's LEF, pin for pin, for the
    # release), so the top's routes to the block stay where they are.
    moved = []
    for name in sorted(signals):
        shapes = [(layer, rect) for layer, rects in pins[name]["shapes"].items() for rect in rects]
        wanted = frozen["pins"].get(name)
        if wanted is None:
            moved.append(f"{name} not frozen")
            continue
        x, y, (size_x, size_y) = wanted["x"], wanted["y"], wanted["size"]
        place = [x - size_x / 2, y - size_y / 2, x + size_x / 2, y + size_y / 2]
        if len(shapes) != 1 or shapes[0][0] != wanted["layer"] or \
                max(abs(got - want) for got, want in zip(shapes[0][1], place)) >= 0.0005:
            placed = " ".join(f"{layer} at {rect[0]:g} {rect[1]:g}" for layer, rect in shapes) or "no shape"
            moved.append(f"{name} {placed} ({wanted['layer']} at {place[0]:g} {place[1]:g} frozen)")
    missing = sorted(set(frozen["pins"]) - signals)
    report.check("lef frozen pins", not moved and not missing,
                 f"{len(moved)} moved, {len(missing)} missing of {len(frozen['pins'])}: "
                 + ", ".join(moved[:3] + missing[:3]) if moved or missing else
                 f"{len(signals)} signal pins on the layers and rectangles frozen in {outline_file}")

    # Check the supplies and the obstructions
    supplies = {name: sorted(pin["shapes"]) for name, pin in pins.items() if name not in signals}
    report.check("lef supplies", sorted(supplies) == ["VDD", "VSS"] and all(used == ["M9"] for used in supplies.values()),
                 ", ".join(f"{name} on {' '.join(used)}" for name, used in sorted(supplies.items())) or "none")
    gaps = [f"{layer} {100 * share:.1f}%" for layer in SIGNAL_LAYERS
            if (share := covered(obstructions.get(layer, []), width, height)) < 0.999]
    above = " ".join(layer for layer in POWER_ONLY_LAYERS if layer in obstructions) or "none"
    report.check("lef obstructions", not gaps, f"outline covered only {', '.join(gaps)}" if gaps
                 else f"M1 to M7 over the whole outline, also obstructed above: {above}")
    return signals


def check_constraints(report, views, constraints, grade, func):
    """The grade's constraint folder against the constraints that sign-off reads, and the grade's period."""
    folder = views / f"sdc_{grade}"
    sources = {"func.sdc": func, "shift.sdc": "shift.sdc", "interface.sdc": "interface.sdc"}
    for name, source_name in sources.items():
        copy, source = folder / name, constraints / source_name
        same = copy.is_file() and source.is_file() and copy.read_bytes() == source.read_bytes()
        outside = re.findall(r"^source (/\S+)", copy.read_text(), re.M) if same else []
        report.check(f"{grade} sdc {name}", same, f"{'same as' if same else 'missing, or differs from'} {source}"
                     + "".join(f", sources {path}" for path in outside))

    # Hold the copy's clock to the grade's period, which every check of the grade uses
    period = attempt(report, f"{grade} sdc period", read_period, constraints / func)
    if period is None:
        return None, None
    if (folder / "func.sdc").is_file():
        copied = attempt(report, f"{grade} sdc period", read_period, folder / "func.sdc")
        if copied is not None:
            report.check(f"{grade} sdc period", copied == period, f"{copied:g} ps in {folder.name}/func.sdc, "
                         f"{period:g} ps in {constraints / func}")
    return attempt(report, f"{grade} sdc budgets", read_budgets, folder, period), period


def check_clock_report(report, views):
    clock = attempt(report, "clock report", read_clock_report, views / "clock_report.txt")
    if not clock:
        return {}
    flops, memory_pins, latencies, source = clock
    report.check("clock flops", sorted(flops) == sorted(CORNERS), ", ".join(
        f"{corner} mean {mean} spread {spread} ps" for corner, (mean, spread) in flops.items()) or "no table")
    counts = {corner: len({(name, pin) for name, pin, at in memory_pins if at == corner}) for corner in CORNERS}
    report.check("clock memory pins", all(count == MEMORY_PINS for count in counts.values()),
                 ", ".join(f"{count} at {corner}" for corner, count in counts.items()) + f" (wanted {MEMORY_PINS})")
    report.check("clock memory latency", latencies == MEMORY_TYPES and source,
                 f"{len(latencies & MEMORY_TYPES)} of {len(MEMORY_TYPES)} memory types at both corners, "
                 f"source {'given' if source else 'missing'}")
    return {corner: mean for corner, (mean, _) in flops.items()}


def check_liberty(report, views, cell, grade, signals, constraints, period, means, signoff):
    rows, slow_delays = [], None
    for corner, (signoff_corner, voltage) in CORNERS.items():
        label, name = f"{grade} {corner} lib", f"{cell}_{grade}_{corner}"
        liberty = attempt(report, label, read_liberty, views / f"{name}.lib", constraints[1] if constraints else 0.0,
                          cell)
        if not liberty:
            continue
        library, nominal, minimum_period, pins = liberty

        # Check the grade, the corner, the clock pin and the arcs of every port
        report.check(f"{label} grade", library == name, f"library {library}" + ("" if library == name else
                                                                            f", wanted {name}"))
        report.check(f"{label} corner", abs(nominal - voltage) < 1e-6, f"nominal {nominal} V, wanted {voltage} V")
        report.check(f"{label} clock", pins.get("clk", (None, False))[1], "clk is the clock pin")
        missing = [f"{pin} {arc}" for pin, (direction, _, arcs) in sorted(pins.items()) if pin != "clk"
                   for arc in (("setup", "hold") if direction == "input" else ("late", "early")) if arc not in arcs]
        missing += [f"{pin} absent" for pin in sorted(signals - set(pins))]
        report.check(f"{label} arcs", pins and not missing, f"{len(missing)} missing: {', '.join(missing[:4])}"
                     if missing else f"{len(pins) - 1} ports with setup and hold, or clock-to-output late and early")
        delays = {pin: arcs["late"] for pin, (_, _, arcs) in pins.items() if "late" in arcs}
        if slow_delays is not None:
            slower = [pin for pin, delay in delays.items() if delay >= slow_delays.get(pin, math.inf)]
            report.check(f"{label} delays", delays and not slower, f"{len(slower)} outputs as slow as at the "
                         f"slow corner, first {slower[0]}" if slower else "every clock-to-output below the slow view's")
        slow_delays = delays

        # Hold the block's own minimum period to the grade's
        if period is not None:
            report.check(f"{label} period", minimum_period is not None and minimum_period <= period,
                         "no minimum_period on clk" if minimum_period is None else f"minimum period "
                         f"{minimum_period:.1f} ps {'within' if minimum_period <= period else 'above'} "
                         f"the grade's {period:g} ps")

        # Hold every arc to its budget from the mean clock arrival
        if not constraints or corner not in means:
            report.check(f"{label} budgets", False, "no budgets or mean clock arrival to compare with")
            continue
        budgets, _, periods, setup_margin, hold_margin = constraints
        slacks = {}
        for pin, (direction, _, arcs) in pins.items():
            port = re.sub(r"\[\d+\]$", "", pin)
            budget = budgets.get(port)
            if pin != "clk" and budget is not None:
                timing = (periods[port], setup_margin, hold_margin, means[corner])
                for check, figures in implied_slack(direction, arcs, budget, timing).items():
                    slacks[(pin, check)] = figures
        over = [f"{pin} {arc} {slack:.1f}" for (pin, _), (arc, figure, _, slack) in sorted(slacks.items())
                if not math.isnan(figure) and slack < 0]
        report.check(f"{label} budgets", slacks and not over, ", ".join(over[:4]) or
                     f"{len(slacks)} port arcs within their budgets from the mean arrival {means[corner]} ps")

        # Pick the worst bit of each table arc, and the ports that sign-off names
        chosen = [min(((pin, wanted) for pin, check in slacks if check == wanted and
                       re.fullmatch(rf"{port}(\[\d+\])?", pin)), key=lambda key: slacks[key][3], default=None)
                  for port, wanted in TABLE_ARCS]
        named = [(pin, check) for at, pin, check in (signoff or {}) if at == signoff_corner]
        for key in dict.fromkeys([key for key in chosen if key] + named):
            arc, figure, budget, slack = slacks.get(key, (key[1], *[math.nan] * 3))
            rows.append((grade, corner, key[0], arc, figure, budget, means[corner], slack,
                         (signoff or {}).get((signoff_corner, *key))))

    # Compare with the routed layout's port slack at the grade's period
    if signoff is not None:
        compared = [row for row in rows if row[-1] is not None]
        apart = [f"{row[1]} {row[2]} {row[3]}" for row in compared if not abs(row[-2] - row[-1]) <= SIGNOFF_GAP]
        report.check(f"{grade} lib against sign-off", compared and not apart,
                     f"{len(apart)} of {len(compared)} apart: {', '.join(apart[:3])}" if apart else
                     f"sign-off's {len(compared)} worst port slacks within {SIGNOFF_GAP:.0f} ps of the Liberty figures'"
                     if compared else "no port slack of sign-off's to compare with a Liberty figure")
    return rows


def check_netlist(report, views, cell):
    netlist = attempt(report, "netlist", read_netlist, views / f"{cell}.v")
    if not netlist:
        return
    cells, find = netlist
    text = (views / f"{cell}.v").read_text()
    module = re.search(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    report.check("netlist module", module and module.group(1) == cell,
                 f"{module.group(1) if module else 'no module line'}" + ("" if module and module.group(1) == cell
                                                                         else f", wanted {cell}"))
    declared = re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M)
    widths = {name: high for high, name in declared}
    wanted = {"scan_in": "7", "scan_out": "7", "scan_en": ""}
    report.check("netlist ports", all(widths.get(name) == high for name, high in wanted.items()), ", ".join(
        f"{name} {'missing' if name not in widths else f'[{widths[name]}:0]' if widths[name] else 'bit'}" for name in wanted))
    # Spare flops stay plain and off the chains; the spare check holds them
    flops = [name for name, (master, _) in cells.items() if re.match(r"(DFF|DHL|DLL)", master)]
    plain = [name for name in flops if not name.startswith("spare_")]
    chains, problems, flop_count = trace(cells, find)
    report.check("netlist scan flops", flop_count and not plain,
                 f"{flop_count} SDFH flops, {len(plain)} without scan, {len(flops) - len(plain)} spare flops")
    lengths = [chain["length"] for chain in chains]
    report.check("netlist chains", len(chains) == CHAIN_COUNT and min(lengths) > 0 and not problems,
                 f"lengths {lengths}" + (f", {problems[0]}" if problems else ""))


def check_gds(report, views, cell):
    gds = attempt(report, "gds", read_gds_cells, views / f"{cell}.gds")
    if gds:
        tops, count = gds
        report.check("gds cell", tops == [cell], f"top cell {' '.join(tops) or 'none'}"
                     + ("" if tops == [cell] else f", wanted {cell} alone") + f", {count} cells")


def check_spef(report, views, cell):
    for corner in CORNERS:
        design = attempt(report, f"{corner} spef", read_spef_design, views / f"{cell}_{corner}.spef")
        if design is not None:
            report.check(f"{corner} spef design", design == cell,
                         f"*DESIGN {design}" + ("" if design == cell else f", wanted {cell}"))


def check_names(report, views, cell, grades):
    """No view in the folder under another cell name or grade, which the top could pick up instead."""
    wanted = {f"{cell}.{kind}" for kind in ("gds", "lef", "v")} | {f"{cell}_{corner}.spef" for corner in CORNERS} \
        | {f"{cell}_{grade}_{corner}.lib" for grade in grades for corner in CORNERS}
    folders = {f"sdc_{grade}" for grade in grades}
    found = sorted(views.iterdir()) if views.is_dir() else []
    stray = [path.name for path in found if (path.is_dir() and path.name not in folders) or
             (path.suffix in (".gds", ".lef", ".v", ".spef", ".lib") and path.name not in wanted)]
    report.check("views named", found and not stray, f"not of {cell} at grades {' '.join(grades)}: {', '.join(stray)}"
                 if stray else f"{len(found)} files and folders, every view of {cell} at grades {' '.join(grades)}"
                 if found else f"no folder {views}")


def attempt(report, name, reader, *inputs):
    try:
        return reader(*inputs)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report.check(name, False, f"unreadable: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--cell", required=True, help="cell name that every view carries")
    parser.add_argument("--outline", required=True, help="outline and pins of the layout's slot")
    parser.add_argument("--grades", nargs="+", required=True, metavar="GRADE:SDC",
                        help="the hand-off's speed grades by their clock in MHz, each with its functional constraints")
    parser.add_argument("--grade", action="append", help="speed grade to read (default: every grade)")
    parser.add_argument("--constraints", default="constraints", help="the constraints that sign-off reads")
    parser.add_argument("--signoff", action="append", default=[], metavar="GRADE=REPORT",
                        help="report.json of sign-off's timing check of the grade on the same layout")
    args = parser.parse_args()
    views = Path(args.views)
    functional = dict(item.split(":", 1) for item in args.grades if re.fullmatch(r"\d+:\S+\.sdc", item))
    if len(functional) != len(args.grades):
        parser.error("--grades takes GRADE:SDC, such as 1000:func.sdc")
    grades = args.grade or sorted(functional)
    if not set(grades) <= set(functional):
        parser.error(f"--grade takes a grade of {', '.join(sorted(functional))}")
    reports = dict(item.split("=", 1) for item in args.signoff if "=" in item)
    if len(reports) != len(args.signoff) or not set(reports) <= set(functional):
        parser.error(f"--signoff takes GRADE=REPORT with a grade of {', '.join(sorted(functional))}")
    report = Report()
    print(f"check_views: reading {views} as {args.cell}, grades {' '.join(grades)}")

    signals = check_lef(report, views, args.cell, args.outline)
    means = check_clock_report(report, views)
    check_netlist(report, views, args.cell)
    check_gds(report, views, args.cell)
    check_spef(report, views, args.cell)
    check_names(report, views, args.cell, sorted(functional))

    # Read each grade's constraints and Liberty views against its sign-off
    rows = []
    for grade in grades:
        constraints, period = check_constraints(report, views, Path(args.constraints), grade, functional[grade])
        signoff = None
        if grade in reports:
            signoff = attempt(report, f"{grade} signoff report", read_signoff, reports[grade])
        else:
            report.check(f"{grade} signoff report", False, "none given, so the port slack is not compared")
        rows += check_liberty(report, views, args.cell, grade, signals, constraints, period, means, signoff)

    # Print the arc table
    if rows:
        print(f"{'grade':5s}  {'corner':6s}  {'port':12s}  {'arc':11s}  {'lib':>6s}  {'budget':>6s}  {'mean':>6s}  "
              f"{'implied':>7s}  {'signoff':>7s}   (ps; implied is the slack that the Liberty figure leaves)")
        for grade, corner, port, arc, figure, budget, mean, slack, measured in rows:
            print(f"{grade:5s}  {corner:6s}  {port:12s}  {arc:11s}  {figure:6.1f}  {budget:6.0f}  {mean:6.1f}  "
                  f"{slack:7.1f}  {'-' if measured is None else f'{measured:.1f}':>7s}")
    print(f"check_views: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
