#!/usr/bin/env python3
"""Workload power of a sign-off configuration by group."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MEMORIES = ("fakeregfile_", "fakeram_", "fakeram7_")
FLOPS = ("SDF", "DFF", "ASYNC_DFF")
CLOCK_GATES = ("ICG",)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
# The flow names its clock buffers: the trunk, the tree (clkbuf_N_, clkbuf_leaf_)
# and one tap in front of each memory clock pin
CLOCK_BUFFER = re.compile(r"^(clock_trunk_buffer|clkbuf|clkload|macro_tap|cts)_")
GROUPS = ("memories", "memory estimates", "flops", "clock tree", "logic", "fill and taps")
REPORT_FIGURES = {
    "memories": None,
    "memory estimates": None,
    "flops": "sequential_power_mw",
    "clock tree": "clock_power_mw",
    "logic": "combinational_power_mw",
    "fill and taps": None,
}


class DataError(Exception):
    pass


def group_of(instance, cell):
    if cell.startswith(MEMORIES):
        return "memories"
    if cell.startswith(FLOPS):
        return "flops"
    if cell.startswith(CLOCK_GATES):
        return "clock tree"
    if cell.startswith(PHYSICAL):
        return "fill and taps"
    if CLOCK_BUFFER.match(instance.rsplit(".", 1)[-1]):
        return "clock tree"
    return "logic"


def read_instances(path):
    power = Counter()
    counts = Counter()
    memory_cells = Counter()
    clock_gates = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise DataError(f"{path}: no column {', '.join(missing)}")
            for line, row in enumerate(reader, start=2):
                try:
                    total = float(row["total_w"])
                    parts = sum(float(row[column]) for column in ("internal_w", "switching_w", "leakage_w"))
                except (TypeError, ValueError):
                    raise DataError(f"{path} line {line}: power is not a number")
                if abs(total - parts) > 1e-9 + 1e-6 * abs(total):
                    raise DataError(f"{path} line {line}: total {total} is not the sum of its parts {parts}")
                group = group_of(row["instance"], row["cell"])
                power[group] += total * 1e3
                counts[group] += 1
                if group == "memories":
                    memory_cells[row["cell"]] += 1
                if row["cell"].startswith(CLOCK_GATES):
                    clock_gates += 1
    except OSError as error:
        raise DataError(f"cannot read {path}: {error.strerror}")
    if sum(counts.values()) == 0:
        raise DataError(f"{path} holds no instance")
    return power, counts, memory_cells, clock_gates


def read_json(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except OSError as error:
        raise DataError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise DataError(f"{path} is not a report with figures")
    for name in ["power_mw", "period_ns"] + [figure for figure in REPORT_FIGURES.values() if figure]:
        if not isinstance(figures.get(name), (int, float)):
            raise DataError(f"{path} has no figure {name}")
    return figures


def read_estimates(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
        estimates = limits["power"]["macro_mw"]
        return {cell: float(value) for cell, value in estimates.items()}
    except OSError as error:
        raise DataError(f"cannot read {path}: {error.strerror}")
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise DataError(f"{path} has no [power] macro_mw table")


def main():
    parser = argparse.ArgumentParser(description="Workload power of one sign-off configuration by group")
    parser.add_argument("instances", help="per-instance power (instances.tsv)")
    parser.add_argument("--report", help="the configuration's report.json, for the memory estimates and the check")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the estimates are compared with")
    args = parser.parse_args()

    try:
        print(f"power groups: reading {args.instances}", file=sys.stderr)
        power, counts, memory_cells, clock_gates = read_instances(args.instances)
        liberty_total = sum(power.values())
        figures = None
        if args.report:
            figures = read_json(args.report)
            # Sign-off adds its estimates to the memories' Liberty power, so they are
            # what its total holds beyond the per-instance sum
            power["memory estimates"] = figures["power_mw"] - liberty_total
            counts["memory estimates"] = counts["memories"]
            if power["memory estimates"] < -1e-3:
                raise DataError(f"{args.report}: total {figures['power_mw']:.3f} mW is below the instances' "
                                f"{liberty_total:.3f} mW")
        estimates = read_estimates(args.limits) if args.limits else None
    except DataError as error:
        print(f"power groups: FAIL {error}")
        return 1

    # Print the table
    title = f"{'group':<18} {'instances':>9} {'mW':>9}"
    if figures:
        title += f" {'sign-off mW':>12}"
    print(title)
    for group in GROUPS:
        if group == "memory estimates" and not figures:
            continue
        line = f"{group:<18} {counts[group]:>9} {power[group]:>9.3f}"
        if figures:
            if group == "memories":
                reported = figures.get("macro_power_mw")
                line += f" {reported:>12.3f}" if isinstance(reported, (int, float)) else ""
                line += "  with the estimates"
            elif REPORT_FIGURES[group]:
                line += f" {figures[REPORT_FIGURES[group]]:>12.3f}"
        print(line)
    total = sum(power[group] for group in GROUPS)
    line = f"{'total':<18} {sum(counts[group] for group in GROUPS if group != 'memory estimates'):>9} {total:>9.3f}"
    if figures:
        line += f" {figures['power_mw']:>12.3f}"
    print(line)

    # Explain the derived rows
    memories = ", ".join(f"{count} {cell}" for cell, count in sorted(memory_cells.items()))
    print(f"memories: {memories}; clock tree holds {clock_gates} clock gates")
    if figures:
        print(f"memory estimates: report total {figures['power_mw']:.3f} mW less the instances' "
              f"{liberty_total:.3f} mW, at {figures['period_ns']} ns")
        if isinstance(figures.get("macro_power_mw"), (int, float)):
            gap = figures["macro_power_mw"] - power["memories"] - power["memory estimates"]
            gap = 0.0 if abs(gap) < 5e-4 else gap
            print(f"memory check: report's macro power less Liberty and estimates is {gap:.3f} mW")
    if figures and estimates:
        unknown = sorted(cell for cell in memory_cells if cell not in estimates)
        if unknown:
            print(f"power groups: FAIL no estimate in {args.limits} for {', '.join(unknown)}")
            return 1
        listed = sum(count * estimates[cell] for cell, count in memory_cells.items())
        print(f"memory estimates: {listed:.3f} mW listed in {args.limits}, "
              f"the report holds {power['memory estimates'] / listed:.4f} times that")
    return 0


if __name__ == "__main__":
    sys.exit(main())
