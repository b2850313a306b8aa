#!/usr/bin/env python3
"""Spare cell groups of a layout."""

import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict
from dataclasses import dataclass, field

import numpy as np

LIBRARY = "_ASAP7_75t_L"
GROUP_CELLS = {"INVx2": 2, "BUFx2": 2, "NAND2x1": 2, "NOR2x1": 2, "NAND3x1": 1, "NOR3x1": 1, "AOI22x1": 1,
               "OAI22x1": 1, "XOR2x1": 1, "DFFHQNx1": 1, "TIELOx1": 1}
TIE_CELL = "TIELOx1"
TIE_PIN = "L"
FLOP_CELL = "DFFHQNx1"
FLOP_TIED = ("D", "CLK")
PITCH = 21.0  # um, between lattice corners
REACH_LIMIT = 25.0  # um
SPARE_NAME = re.compile(r"spare_(\d{2,})_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_(\d{2,})_tie$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = {"E", "W", "FE", "FW"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
           "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
SHOWN = 5  # problems listed under a failed check


class InputError(Exception):
    pass


@dataclass
class Macro:
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


@dataclass
class Component:
    name: str
    master: str
    placed: bool
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Spare:
    component: Component
    group: str
    cell: str
    index: int
    centre: tuple = (0.0, 0.0)


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: int = 0
    nets: int = 0
    placed: Counter = field(default_factory=Counter)
    spares: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    pin_nets: defaultdict = field(default_factory=lambda: defaultdict(list))
    tie_nets: dict = field(default_factory=dict)


def read_lefs(paths):
    """Macros with their size and signal pins, and sites with their size, in um."""
    macros, sites = {}, {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        found = len(macros)
        macro = macro_name = site = pin = direction = use = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) >= 2:
                macro_name, macro = words[1], Macro()
                macros[macro_name] = macro
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and len(words) >= 4 and pin is None:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
            elif key == "CLASS" and macro is not None and pin is None and len(words) >= 2:
                macro.block = words[1] == "BLOCK"
            elif key == "PIN" and macro is not None and len(words) >= 2:
                pin, direction, use = words[1], None, "SIGNAL"
            elif key == "DIRECTION" and pin is not None:
                direction = words[1]
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        (macro.inputs if direction == "INPUT" else macro.outputs).append(pin)
                    pin = None
                elif macro is not None and words[1] == macro_name:
                    macro = macro_name = None
                elif site is not None and words[1] == site:
                    site = None
        if len(macros) == found:
            raise InputError(f"{path}: no MACRO")
    return macros, sites


def skip_section(lines, key, path):
    end = f"END {key}"
    for _, line in lines:
        if line.strip().startswith(end):
            return
    raise InputError(f"{path}: no {end}")


def read_blockages(lines, layout, path):
    """Placement blockages, soft or hard, as boxes in database units."""
    statement = ""
    for number, line in lines:
        text = line.strip()
        if text.startswith("END BLOCKAGES"):
            return
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        statement = ""
        if "PLACEMENT" not in words:
            continue
        if "RECT" not in words:
            raise InputError(f"{path}:{number}: a placement blockage without a RECT")
        at = words.index("RECT")
        x0, y0, x1, y1 = (int(value) for value in words[at + 1:at + 5])
        layout.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    raise InputError(f"{path}: no END BLOCKAGES")


def read_components(lines, layout, path):
    count = 0
    statement = ""
    for number, line in lines:
        text = line.strip()
        if text.startswith("END COMPONENTS"):
            return count
        if not text:
            continue
        if statement:
            text = f"{statement} {text}"
        if not text.endswith(";"):
            statement = text
            continue
        statement = ""
        words = text.split()
        if words[0] != "-" or len(words) < 4:
            raise InputError(f"{path}:{number}: cannot read the component {text[:80]}")
        count += 1
        name, master = words[1], words[2]
        component = Component(name, master, False)
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                try:
                    component.x, component.y = int(words[at + 2]), int(words[at + 3])
                    component.orient = words[at + 5]
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the place of {name}")
                component.placed = True
                break
        if component.placed:
            layout.placed[master] += 1
        if name.startswith("spare_"):
            layout.spares[name] = component
    raise InputError(f"{path}: no END COMPONENTS")


def add_net(layout, name, tokens, path, number):
    """Keep the connections that the checks read: those of spare cells and of tie nets."""
    pairs = []
    at = 0
    while at < len(tokens):
        if tokens[at] != "(" or ")" not in tokens[at:]:
            raise InputError(f"{path}:{number}: cannot read the connections of net {name}")
        close = tokens.index(")", at)
        if close - at < 3:
            raise InputError(f"{path}:{number}: cannot read the connections of net {name}")
        pairs.append((tokens[at + 1], tokens[at + 2]))
        at = close + 1
    if TIE_NET.match(name):
        layout.tie_nets[name] = pairs
    for instance, pin in pairs:
        if instance.startswith("spare_"):
            layout.pin_nets[(instance, pin)].append(name)


def read_nets(lines, layout, path):
    # A net's connections come before its first property, and routing follows up to the closing semicolon
    count = 0
    state = "between"
    name = start = None
    tokens, depth = [], 0
    for number, line in lines:
        if state == "routing":
            if line.rstrip().endswith(";"):
                state = "between"
            continue
        words = line.split()
        if not words:
            continue
        if state == "between":
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return count
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}:{number}: cannot read the net {line.strip()[:80]}")
            count += 1
            name, start = words[1], number
            tokens, depth = [], 0
            words = words[2:]
            state = "connections"
        for token in words:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth != 0:
                raise InputError(f"{path}:{start}: cannot read the connections of net {name}")
            elif depth == 0 and token in ("+", ";"):
                add_net(layout, name, tokens, path, start)
                state = "routing"
                break
            tokens.append(token)
        if state == "routing" and words and words[-1].endswith(";"):
            state = "between"
    raise InputError(f"{path}: no END NETS")


def read_def(path):
    layout = Layout()
    declared, found = {}, set()
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        lines = enumerate(stream, 1)
        statement = ""
        for number, line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split(None, 1)[0]
            if not statement and key in SKIPPED:
                skip_section(lines, key, path)
                continue
            if statement:
                text = f"{statement} {text}"
            if not text.endswith(";") and key != "END":
                statement = text
                continue
            statement = ""
            words = text.split()
            key = words[0]
            try:
                if key == "UNITS":
                    layout.units = int(words[3])
                elif key == "DIEAREA":
                    values = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                    layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif key == "ROW":
                    # ROW name site x y orient DO columns BY rows STEP step_x step_y
                    columns, rows = (int(words[7]), int(words[9])) if "DO" in words else (1, 1)
                    step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                    layout.rows.append((words[2], int(words[3]), int(words[4]), words[5], columns, rows,
                                        step_x, step_y))
                elif key == "BLOCKAGES":
                    read_blockages(lines, layout, path)
                elif key == "COMPONENTS":
                    declared[key] = int(words[1])
                    layout.components = read_components(lines, layout, path)
                elif key == "NETS":
                    declared[key] = int(words[1])
                    layout.nets = read_nets(lines, layout, path)
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    found.add("END DESIGN")
                    break
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {text[:80]}")
            found.add(key)
    for key in ("UNITS", "DIEAREA", "ROW", "COMPONENTS", "NETS", "END DESIGN"):
        if key not in found:
            raise InputError(f"{path}: no {key}")
    for key, count in (("COMPONENTS", layout.components), ("NETS", layout.nets)):
        if count != declared[key]:
            raise InputError(f"{path}: {key} declares {declared[key]} and holds {count}")
    return layout


def spares_of(layout, macros):
    """Spare cells by name, with their group, type, index and centre in um."""
    spares, problems = {}, []
    for name, component in layout.spares.items():
        found = SPARE_NAME.match(name)
        if not found:
            problems.append(f"{name}: not a spare cell name")
            continue
        group, cell, index = found.group(1), found.group(2), int(found.group(3))
        spare = Spare(component, group, cell, index)
        macro = macros.get(component.master)
        if macro is None:
            raise InputError(f"no LEF macro {component.master} for {name}")
        width, height = (macro.height, macro.width) if component.orient in ROTATED else (macro.width, macro.height)
        spare.centre = (component.x / layout.units + width / 2, component.y / layout.units + height / 2)
        spares[name] = spare
    return spares, problems


def core_box(layout, sites):
    """Bounding box of the rows in database units, the sites of every row as centres in um, a mask of the sites
    outside the placement blockages, and the rows' spans outside them as (x0, x1, y) in database units."""
    boxes, starts, steps, counts, spans = [], [], [], [], []
    for site, x, y, _, columns, rows, step_x, step_y in layout.rows:
        if site not in sites:
            raise InputError(f"no LEF SITE {site} for the rows")
        width, height = (round(value * layout.units) for value in sites[site])
        for row in range(rows):
            row_y = y + row * step_y
            boxes.append((x, row_y, x + (columns - 1) * step_x + width, row_y + height))
            pieces = [(x, x + (columns - 1) * step_x + width)]
            for bx0, by0, bx1, by1 in layout.blockages:
                if by1 <= row_y or by0 >= row_y + height:
                    continue
                pieces = [piece for low, high in pieces
                          for piece in ((low, min(high, bx0)), (max(low, bx1), high)) if piece[1] > piece[0]]
            spans += [(low, high, row_y) for low, high in pieces]
            starts.append((x + width / 2, row_y + height / 2))
            steps.append(step_x if columns > 1 else width)
            counts.append(columns)
    box = tuple(function(values) for function, values in zip((min, min, max, max), zip(*boxes)))
    counts = np.array(counts)
    offsets = np.repeat(np.cumsum(counts) - counts, counts)
    column = np.arange(counts.sum()) - offsets
    starts = np.array(starts, dtype=float)
    x = np.repeat(starts[:, 0], counts) + column * np.repeat(np.array(steps, dtype=float), counts)
    y = np.repeat(starts[:, 1], counts)
    free = np.ones(x.shape, dtype=bool)
    for bx0, by0, bx1, by1 in layout.blockages:
        free &= ~((x > bx0) & (x < bx1) & (y > by0) & (y < by1))
    return box, x / layout.units, y / layout.units, free, spans


def lattice(box, units, spans):
    """Checkerboard points from the core's lower-left corner to one pitch past its far edges, kept where a row span
    outside the placement blockages lies within a pitch."""
    pitch = round(PITCH * units)
    columns = (box[2] - box[0]) // pitch + 1 + ((box[2] - box[0]) % pitch > 0)
    rows = (box[3] - box[1]) // pitch + 1 + ((box[3] - box[1]) % pitch > 0)
    low = np.array([span[0] for span in spans], dtype=float)
    high = np.array([span[1] for span in spans], dtype=float)
    level = np.array([span[2] for span in spans], dtype=float)
    points = []
    for j in range(rows):
        for i in range(columns):
            if (i + j) % 2:
                continue
            x, y = box[0] + pitch * i, box[1] + pitch * j
            gap = np.maximum(low - x, 0) + np.maximum(x - high, 0) + np.abs(level - y)
            if gap.size and gap.min() < pitch:
                points.append((x, y))
    return points, columns, rows


def reach(site_x, site_y, groups):
    """Largest Manhattan distance from a site centre to the centre of its nearest group, with the site and that
    group."""
    if not groups or not site_x.size:
        return None
    centres = [centre_of(cells) for cells in groups.values()]
    best = np.full(site_x.shape, np.inf)
    for x, y in centres:
        np.minimum(best, np.abs(site_x - x) + np.abs(site_y - y), out=best)
    site = int(np.argmax(best))
    to_groups = [abs(site_x[site] - x) + abs(site_y[site] - y) for x, y in centres]
    nearest = list(groups)[int(np.argmin(to_groups))]
    return float(best[site]), (float(site_x[site]), float(site_y[site])), nearest


def centre_of(cells):
    """Centre of the box around a group's cell centres."""
    centres = np.array(cells)
    return (float(centres[:, 0].min() + centres[:, 0].max()) / 2,
            float(centres[:, 1].min() + centres[:, 1].max()) / 2)


def read_record(path):
    """Used spares of an ECO record, with the net of every pin."""
    try:
        with open(path) as stream:
            record = json.load(stream)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    entries = record.get("spares") if isinstance(record, dict) else None
    if not isinstance(entries, list):
        raise InputError(f"{path}: no list of spares")
    used = {}
    for entry in entries:
        if not (isinstance(entry, dict) and isinstance(entry.get("instance"), str)
                and isinstance(entry.get("cell"), str) and isinstance(entry.get("pins"), dict)):
            raise InputError(f"{path}: an entry without instance, cell and pins: {str(entry)[:80]}")
        if entry["instance"] in used:
            raise InputError(f"{path}: {entry['instance']} listed twice")
        used[entry["instance"]] = entry
    return used


def report(passed, name, text, problems=()):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    for problem in list(problems)[:SHOWN]:
        print(f"  {problem}")
    if len(problems) > SHOWN:
        print(f"  and {len(problems) - SHOWN} more")
    return not passed


def check(args):
    # Read the inputs
    started = time.monotonic()
    print(f"check_spares: reading {len(args.lef)} LEF files")
    macros, sites = read_lefs(args.lef)
    used = read_record(args.record) if args.record else {}
    print(f"check_spares: reading {args.def_file}")
    layout = read_def(args.def_file)
    print(f"check_spares: {layout.components} components, {layout.nets} nets, {len(layout.rows)} rows "
          f"read in {time.monotonic() - started:.1f} s")
    units = layout.units
    spares, naming = spares_of(layout, macros)
    failed = 0

    # Place the lattice
    box, all_x, all_y, free, spans = core_box(layout, sites)
    site_x, site_y = all_x[free], all_y[free]
    points, columns, rows = lattice(box, units, spans)
    die = [value / units for value in layout.die]
    print(f"check_spares: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core ({box[0] / units:.3f}, "
          f"{box[1] / units:.3f}) to ({box[2] / units:.3f}, {box[3] / units:.3f}) um, {all_x.size} sites, "
          f"{site_x.size} outside {len(layout.blockages)} placement blockages")
    print(f"check_spares: lattice of {PITCH:g} um, {columns} columns by {rows} rows, {len(points)} points "
          f"on the checkerboard within a pitch of a free row")

    # Count the placed cells
    standard = {master: count for master, count in layout.placed.items() if not PHYSICAL.match(master)}
    unknown = sorted(master for master in standard if master not in macros)
    blocks = [master for master in standard if master in macros and macros[master].block]
    cells = {master: count for master, count in standard.items() if master not in unknown and master not in blocks}
    placed = sum(cells.values())
    area = sum(macros[master].width * macros[master].height * count for master, count in cells.items())
    spare_area = sum(macros[spare.component.master].width * macros[spare.component.master].height
                     for spare in spares.values())
    print(f"check_spares: placed standard cells {placed} with the spares, {placed - len(spares)} without, "
          f"counting no fill, decap or tap cells and no memories")
    if unknown or blocks:
        left = sorted(set(unknown) | set(blocks))
        print(f"check_spares: left out of that count {sum(standard[master] for master in left)} placed components "
              f"of masters that are blocks or not in the LEFs ({', '.join(left[:4])})")
    if placed:
        print(f"check_spares: spare cells {len(spares)}, {spare_area:.2f} um2, {100 * len(spares) / placed:.2f}% "
              f"of the placed standard cells and {100 * spare_area / area:.2f}% of their area ({area:.1f} um2)")

    # Check the groups
    members = defaultdict(list)
    for spare in spares.values():
        members[spare.group].append(spare)
    problems = list(naming)
    for number in range(len(points)):
        if f"{number:02d}" not in members:
            problems.append(f"group {number:02d}: missing")
    if members and len(members) != len(points):
        centres = {group: centre_of([spare.centre for spare in members[group]]) for group in members}
        far = []
        for x, y in points:
            x, y = x / units, y / units
            gap, group = min((abs(x - centre[0]) + abs(y - centre[1]), group) for group, centre in centres.items())
            if gap > PITCH:
                far.append((gap, f"lattice point ({x:.2f}, {y:.2f}) um: nearest group {group} at {gap:.2f} um"))
        problems += [text for _, text in sorted(far, reverse=True)]
    for group in sorted(members):
        if not group.isdigit() or int(group) >= len(points) or group != f"{int(group):02d}":
            problems.append(f"group {group}: numbered beyond the {len(points)} lattice points")
        held = defaultdict(list)
        for spare in members[group]:
            held[spare.cell].append(spare.index)
            if spare.cell in GROUP_CELLS and spare.component.master != spare.cell + LIBRARY:
                problems.append(f"{spare.component.name}: master {spare.component.master}")
            if not spare.component.placed:
                problems.append(f"{spare.component.name}: not placed")
        for cell in sorted(set(held) | set(GROUP_CELLS)):
            indexes = sorted(held.get(cell, []))
            if indexes != list(range(GROUP_CELLS.get(cell, 0))):
                problems.append(f"group {group}: {cell} {', '.join(map(str, indexes)) or 'none'}, "
                                f"expected {GROUP_CELLS.get(cell, 0)}")
    by_type = Counter(spare.cell for spare in spares.values())
    mix = ", ".join(f"{cell} {by_type[cell]}" for cell in list(GROUP_CELLS) + sorted(set(by_type) - set(GROUP_CELLS)))
    counted = len(members) == len(points)
    failed += report(counted and not problems, "groups",
                     f"{len(members)} groups for {len(points)} lattice points, spare cells by type {mix}", problems)

    # Measure the reach
    complete = {group: [spare.centre for spare in members[group]] for group in sorted(members)
                if all(Counter(spare.cell for spare in members[group])[cell] >= count
                       for cell, count in GROUP_CELLS.items())}
    print(f"check_spares: {len(complete)} complete groups, {site_x.size} sites, measuring reach")
    measured = time.monotonic()
    found = reach(site_x, site_y, complete)
    if found is None:
        failed += report(False, "reach", "no complete group")
    else:
        distance, (x, y), group = found
        x_group, y_group = centre_of(complete[group])
        failed += report(distance <= args.reach, "reach",
                         f"{distance:.2f} um at most from a site to its nearest complete group (limit {args.reach:g} "
                         f"um), at the site ({x:.3f}, {y:.3f}) um, nearest group {group} at "
                         f"({x_group:.2f}, {y_group:.2f}) um")
    found = reach(all_x, all_y, complete)
    if found is not None:
        print(f"check_spares: {found[0]:.2f} um at most from any site, the blockages' sites among them, "
              f"at ({found[1][0]:.3f}, {found[1][1]:.3f}) um")
    print(f"check_spares: reach measured in {time.monotonic() - measured:.1f} s")

    # Expect a net on each pin
    expected = {}
    for name, spare in spares.items():
        macro = macros[spare.component.master]
        tie = f"spare_{spare.group}_tie"
        if name in used:
            for pin in macro.inputs + macro.outputs:
                expected[(name, pin)] = used[name]["pins"].get(pin)
        elif spare.cell == TIE_CELL:
            for pin in macro.outputs:
                expected[(name, pin)] = tie if pin == TIE_PIN else None
            for pin in macro.inputs:
                expected[(name, pin)] = None
        else:
            for pin in macro.inputs:
                expected[(name, pin)] = tie
            for pin in macro.outputs:
                expected[(name, pin)] = None

    # Check ties and outputs
    problems = []
    for (name, pin), nets in sorted(layout.pin_nets.items()):
        if name not in spares:
            problems.append(f"{name} {pin}: on net {nets[0]}, and no spare cell has that name")
        elif (name, pin) not in expected:
            problems.append(f"{name} {pin}: on net {nets[0]}, and {spares[name].component.master} has no such pin")
    unused = [name for name in spares if name not in used]
    inputs = 0
    for name in sorted(unused):
        spare = spares[name]
        macro = macros[spare.component.master]
        unlisted = " (not in the record)" if args.record else ""
        for pin in macro.inputs + macro.outputs:
            nets = layout.pin_nets.get((name, pin), [])
            want = expected[(name, pin)]
            inputs += pin in macro.inputs and want is not None and nets == [want]
            if want is None and nets:
                problems.append(f"{name} {pin}: on net {', '.join(nets)}, where it must be free{unlisted}")
            elif want is not None and nets != [want]:
                problems.append(f"{name} {pin}: on {', '.join(nets) or 'no net'}, not {want}{unlisted}")
    groups = {spare.group for spare in spares.values()}
    for group in sorted(groups):
        if f"spare_{group}_tie" not in layout.tie_nets:
            problems.append(f"group {group}: no net spare_{group}_tie")
    for net, pairs in sorted(layout.tie_nets.items()):
        wanted = {key for key, want in expected.items() if want == net}
        foreign = [pair for pair in pairs if pair not in wanted]
        if TIE_NET.match(net).group(1) not in groups:
            problems.append(f"{net}: a tie net of no group")
        for instance, pin in foreign[:2]:
            problems.append(f"{net}: holds {instance} {pin}, not a tied pin of its group")
        if (f"spare_{TIE_NET.match(net).group(1)}_{TIE_CELL}_0", TIE_PIN) not in pairs:
            problems.append(f"{net}: not driven by its {TIE_CELL} {TIE_PIN}")
    if not spares:
        problems.append("no spare cells")
    failed += report(not problems, "ties", f"{len(layout.tie_nets)} tie nets, {inputs} spare inputs tied, "
                     f"{len(unused)} spare cells unused", problems)

    # Check the spare flops
    problems = []
    flops = [name for name, spare in spares.items() if spare.cell == FLOP_CELL]
    for name in sorted(flops):
        spare = spares[name]
        master = spare.component.master
        if master != FLOP_CELL + LIBRARY:
            problems.append(f"{name}: master {master}, not {FLOP_CELL + LIBRARY}")
        if name in used:
            continue
        tie = f"spare_{spare.group}_tie"
        for pin in FLOP_TIED:
            nets = layout.pin_nets.get((name, pin), [])
            if nets != [tie]:
                problems.append(f"{name} {pin}: on {', '.join(nets) or 'no net'}, not {tie}")
        for pin in macros[master].outputs if master in macros else []:
            if layout.pin_nets.get((name, pin)):
                problems.append(f"{name} {pin}: on net {', '.join(layout.pin_nets[(name, pin)])}")
    if not flops:
        problems.append("no spare flops")
    failed += report(not problems, "flops", f"{len(flops)} spare flops {FLOP_CELL + LIBRARY}, "
                     f"{sum(name in used for name in flops)} used, the others checked for {' and '.join(FLOP_TIED)} "
                     f"on the tie and outputs free", problems)

    # Check the used spares
    if args.record:
        problems = []
        for name, entry in sorted(used.items()):
            spare = spares.get(name)
            if spare is None:
                problems.append(f"{name}: in the record and not a spare cell of the layout")
                continue
            master = spare.component.master
            if entry["cell"] != master or entry["cell"] != spare.cell + LIBRARY:
                problems.append(f"{name}: recorded as {entry['cell']}, placed as {master}")
            if not spare.component.placed:
                problems.append(f"{name}: not placed")
            pins = macros[master].inputs + macros[master].outputs
            for pin in sorted(set(entry["pins"]) - set(pins)):
                problems.append(f"{name} {pin}: in the record, and {master} has no such pin")
            for pin in pins:
                nets = layout.pin_nets.get((name, pin), [])
                if pin not in entry["pins"]:
                    problems.append(f"{name} {pin}: no net in the record")
                elif nets != ([entry["pins"][pin]] if entry["pins"][pin] else []):
                    problems.append(f"{name} {pin}: on {', '.join(nets) or 'no net'}, "
                                    f"recorded on {entry['pins'][pin] or 'no net'}")
        groups_used = sorted({spares[name].group for name in used if name in spares})
        failed += report(not problems, "record", f"{len(used)} used spares in {len(groups_used)} groups held to their "
                         f"recorded cells and nets, groups used {', '.join(groups_used) or 'none'}", problems)
        for name in sorted(used):
            if name in spares:
                pins = " ".join(f"{pin}={net or '-'}" for pin, net in used[name]["pins"].items())
                print(f"  used {name} {spares[name].component.master} in group {spares[name].group}, "
                      f"recorded {pins}")
        free = {group: cells for group, cells in complete.items() if group not in groups_used}
        found = reach(site_x, site_y, free)
        if found is None:
            print("check_spares: no complete group without a used spare")
        else:
            distance, (x, y), group = found
            print(f"check_spares: reach to the {len(free)} complete groups with no used spare {distance:.2f} um, "
                  f"at the site ({x:.3f}, {y:.3f}) um, nearest group {group}")

    print(f"check_spares: {failed} failed in {time.monotonic() - started:.1f} s")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for sizes, pins and the site")
    parser.add_argument("--reach", type=float, default=REACH_LIMIT, help="um, from any site outside the placement blockages to the centre of a complete group")
    parser.add_argument("--record", help="JSON record of the spares that an ECO used")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"FAIL input: {error}")
    except Exception as error:
        print(f"FAIL input: the check stopped on {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
