#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
POWER_ONLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}
UPRIGHT = {"N", "S", "FN", "FS"}

PIN_SIDES = [
    (r"clk", "south-west"),
    (r"rst_n", "south"),
    (r"in_(valid|ready|last|data\[\d+\])", "west"),
    (r"scan_(en|in\[\d+\])", "west"),
    (r"out_(valid|ready|last|data\[\d+\])", "east-south"),
    (r"scan_out\[\d+\]", "east"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    row_height = min((abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]), default=0.27)
    core = [min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + row_height] if rows else None

    components = {}
    for item in section(text, "COMPONENTS"):
        fields = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", item)
        components[fields[1]] = {
            "master": fields[2],
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "orient": placed.group(3) if placed else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "size": [(int(layer.group(4)) - int(layer.group(2))) / scale,
                     (int(layer.group(5)) - int(layer.group(3))) / scale] if layer else None,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = re.findall(r"- PLACEMENT \+ SOFT", text)

    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
        nets[name] = {"connections": connections, "layers": routed}

    special = {}
    for item in section(text, "SPECIALNETS"):
        name = item.split()[1]
        special[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", item))
    return {"die": die, "core": core, "components": components, "pins": pins,
            "soft_blockages": len(blockages), "nets": nets, "special": special}


# the including file's own folder, as a settings file names it in make
OWN_FOLDER = "$(dir $(lastword $(MAKEFILE_LIST)))"


def read_settings(path, settings=None, depth=0):
    """Assignments of a settings file in make's order, through its includes.

    A plain include must be read: a file that can't be found or a name that
    holds any other make expression fails the input. Optional includes
    (-include) are skipped: the flow's one names the generator's die and core
    areas, which the check reads from the DEF instead.
    """
    settings = {} if settings is None else settings
    path = Path(path)
    if depth > 8:
        raise ValueError(f"{path}: includes nested too deep")
    for line in path.read_text().splitlines():
        included = re.match(r"\s*(-|s)?include\s+(.+?)\s*$", line)
        if included:
            if included.group(1):
                continue
            for name in included.group(2).replace(OWN_FOLDER, f"{path.parent}/").split():
                if "$" in name:
                    raise ValueError(f"{path}: include {included.group(2)} names a make expression")
                read_settings(name, settings, depth + 1)
            continue
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*)", line)
        if found and not (found.group(2) == "?" and found.group(1) in settings):
            settings[found.group(1)] = found.group(3).strip()
    return settings


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    margin = 1.0
    if x <= die[0] + margin:
        return "west"
    if x >= die[2] - margin:
        return "east"
    if y <= die[1] + margin:
        return "south"
    if y >= die[3] - margin:
        return "north"
    return "inside"


def pin_ok(pin, wanted, die):
    side = pin_side(pin, die)
    height = die[3] - die[1]
    if wanted == "south-west":
        return side in ("south", "west") and pin["x"] + pin["y"] <= 10.0
    if wanted == "east-south":
        return side == "east" and pin["y"] <= height / 2
    return side == wanted


def trace_chains(design):
    """Follow each chain from its input port to its output port, through repair buffers."""
    masters = {name: item["master"] for name, item in design["components"].items()}
    loads = {}
    output_net_of = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            if pin in ("QN", "Y"):
                output_net_of[instance] = name
            else:
                loads.setdefault(name, []).append((instance, pin))
    port_net = {}
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_net.setdefault(pin, set()).add(name)

    def is_repeater(instance):
        return re.match(r"(BUF|INV|HB)", masters.get(instance, "")) is not None

    lengths = []
    problems = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if not start or not end:
            problems.append(f"chain {chain} has no ports")
            lengths.append(0)
            continue
        net = next(iter(start))
        length = 0
        while net not in end:
            # gather the scan inputs that this net reaches through repeaters
            scan_loads, frontier, visited = [], [net], {net}
            reached_end = False
            while frontier:
                current = frontier.pop()
                reached_end = reached_end or current in end
                for instance, pin in loads.get(current, []):
                    if pin == "SI":
                        scan_loads.append(instance)
                    elif pin == "A" and is_repeater(instance):
                        following = output_net_of.get(instance)
                        if following and following not in visited:
                            visited.add(following)
                            frontier.append(following)
            if reached_end and not scan_loads:
                break
            if len(scan_loads) != 1 or scan_loads[0] in seen:
                problems.append(f"chain {chain} breaks at net {net}")
                break
            seen.add(scan_loads[0])
            length += 1
            net = output_net_of.get(scan_loads[0])
        lengths.append(length)
    return lengths, seen, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--summary", required=True, help="floorplan summary from the generator")
    parser.add_argument("--config", required=True, help="layout settings (make include)")
    parser.add_argument("--outline", required=True, help="the layout's frozen outline and pins")
    parser.add_argument("--utilization", required=True, nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="the layout's band of starting utilization, cells with scan and memories over the core")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: reading {args.def_file}")
    try:
        design = read_def(args.def_file)
        summary = json.loads(Path(args.summary).read_text())
        used = float(summary["cell_area_with_scan"]) + float(summary["macro_area"])
        settings = read_settings(args.config)
        frozen = json.loads(Path(args.outline).read_text())
        frozen_width, frozen_height = (float(value) for value in frozen["die"])
        if min(frozen_width, frozen_height) <= 0 or not isinstance(frozen["pins"], dict) or not frozen["pins"]:
            raise ValueError(f"{args.outline}: no die or no pins")
        low, high = args.utilization
        if not 0 < low <= high <= 1:
            raise ValueError(f"utilization band {low} to {high} is not MIN <= MAX within 0 to 1")
    except (OSError, ValueError, AttributeError, KeyError, TypeError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Outline and utilization. The die must be the outline file's to 1 nm at
    # the origin, which holds its height/width to the frozen one as well.
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width - frozen_width) < 0.001 and abs(height - frozen_height) < 0.001
                 and die[0] == 0 and die[1] == 0,
                 f"{width:.3f} x {height:.3f} um (frozen {frozen_width:.3f} x {frozen_height:.3f}), "
                 f"height/width {height / width:.4f}"
                 + (f", lower left at ({die[0]:.3f}, {die[1]:.3f}) not the origin" if die[0] or die[1] else ""))
    core = design["core"]
    if core is None:
        report.check("utilization", False, "no rows in the DEF")
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = used / core_area
        report.check("utilization", low <= utilization <= high,
                     f"{utilization:.3f} of the core at the floorplan (target {low:.3f} to {high:.3f})")

    # Memories: halos, orientation, facing pairs
    memories = {name: item for name, item in design["components"].items() if item["master"].startswith("fake")}
    report.check("memories", len(memories) == 22, f"{len(memories)} placed")
    no_halo = [name for name, item in memories.items() if not item["halo"] or min(item["halo"]) < 1.0]
    report.check("halos", not no_halo, f"{len(memories) - len(no_halo)} of {len(memories)} with a halo of 1 um or more")
    report.check("keep-outs", design["soft_blockages"] > 0, f"{design['soft_blockages']} soft blockages")
    turned = [name for name, item in memories.items() if item["orient"] not in UPRIGHT]
    report.check("orientation", not turned, f"{len(turned)} memories turned on their side")

    def indices(name):
        return tuple(int(value) for value in re.findall(r"\d+", name))

    llr = {indices(name): item for name, item in memories.items() if item["master"] == "fakeram7_2048x39"}
    llr_ok = len(llr) == 4 and all(item["orient"] in ("S", "FS") for item in llr.values())
    for slot in range(2):
        west, east = llr.get((slot, 0)), llr.get((slot, 1))
        llr_ok = llr_ok and west is not None and east is not None and \
            west["orient"] == "S" and east["orient"] == "FS" and west["x"] < east["x"]
    report.check("channel memories", llr_ok, "clock pins south, each slot a facing pair")
    check = {indices(name): item for name, item in memories.items() if item["master"] == "fakeregfile_64x64"}
    check_ok = len(check) == 12
    for row in range(0, 4, 2):
        for part in range(3):
            west, east = check.get((row, part)), check.get((row + 1, part))
            check_ok = check_ok and west is not None and east is not None and \
                west["orient"] == "FN" and east["orient"] == "N" and west["x"] < east["x"]
    columns = [min(item["x"] for key, item in check.items() if key[0] == row) for row in range(4)] if check_ok else []
    check_ok = check_ok and columns == sorted(columns)
    report.check("check-state memories", check_ok, "rows 0 to 3 from west to east, in facing pairs")

    # Pins by edge
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for pattern, wanted in PIN_SIDES:
            if re.fullmatch(pattern, name):
                if pin["x"] is None or not pin_ok(pin, wanted, die):
                    misplaced.append(f"{name} ({wanted} wanted)")
                break
        else:
            misplaced.append(f"{name} (unknown port)")
    report.check("pin sides", not misplaced, ", ".join(misplaced[:5]) or "all ports on their edges")

    # Pins where the frozen outline has them
    moved = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) | set(frozen["pins"])):
        pin, wanted = signal_pins.get(name), frozen["pins"].get(name)
        if pin is None or wanted is None:
            moved.append(f"{name} ({'missing' if pin is None else 'not in the frozen outline'})")
        elif pin["layer"] != wanted["layer"] or pin["size"] is None or \
                max(abs(pin["x"] - wanted["x"]), abs(pin["y"] - wanted["y"]),
                    abs(pin["size"][0] - wanted["size"][0]), abs(pin["size"][1] - wanted["size"][1])) >= 0.001:
            moved.append(f"{name} ({pin['layer']} at {pin['x']}, {pin['y']})")
    report.check("frozen pins", not moved,
                 f"{len(moved)} of {len(frozen['pins'])} moved: {', '.join(moved[:4])}" if moved
                 else f"{len(signal_pins)} pins where the frozen outline has them")

    # Layers
    layers_ok = settings.get("MAX_ROUTING_LAYER") == "M7" and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS
    report.check("routing layers", layers_ok,
                 f"signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS]
    high_nets = [name for name, net in design["nets"].items() if net["layers"] & set(POWER_ONLY_LAYERS)]
    foreign = [name for name, used in design["special"].items()
               if used & set(POWER_ONLY_LAYERS) and name not in SUPPLY_NETS]
    supply_high = all(set(POWER_ONLY_LAYERS) <= design["special"].get(name, set()) for name in SUPPLY_NETS)
    report.check("power-only layers", not high_pins and not high_nets and not foreign and supply_high,
                 f"{len(high_pins)} signal pins and {len(high_nets) + len(foreign)} nets on M8 or M9, "
                 f"supplies {'on' if supply_high else 'missing from'} both")

    # Scan chains
    flops = {name for name, item in design["components"].items() if item["master"].startswith("SDF")}
    # Spare flops stay plain and off the chains; the spare check holds them
    plain = [name for name, item in design["components"].items()
             if item["master"].startswith("DFF") and not name.startswith("spare_")]
    spare = [name for name, item in design["components"].items()
             if item["master"].startswith("DFF") and name.startswith("spare_")]
    report.check("scan flops", not plain and flops,
                 f"{len(flops)} scan flops, {len(plain)} plain flops, {len(spare)} spare flops")
    lengths, chained, problems = trace_chains(design)
    balanced = min(lengths) > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths)
    report.check("scan chains", not problems and balanced and chained == flops,
                 f"lengths {lengths}, {len(flops - chained)} flops off the chains"
                 + (f", {problems[0]}" if problems else ""))

    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
