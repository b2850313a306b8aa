#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from the scan ports."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ValueError("expected one flat module")

    # Join the two sides of every assign into one net
    alias = {}

    def find(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    for left, right in ASSIGN.findall(text):
        left, right = find(net_name(left)), find(net_name(right))
        if left != right:
            alias[left] = right

    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "assign"):
            continue
        pins = {pin: find(net_name(net)) for pin, net in PIN.findall(body) if not net.strip().startswith("{")}
        cells[net_name(name)] = (master, pins)
    return cells, find


def trace(cells, find):
    loads, driven_by = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("QN", "Y"):
                driven_by[name] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}

    chains, problems, seen = [], [], set()
    for chain in range(CHAIN_COUNT):
        net = find(f"scan_in[{chain}]")
        end = find(f"scan_out[{chain}]")
        order, inversions, repeaters = [], 0, 0
        while True:
            # Follow the net through repeaters to the next scan input or the port
            frontier, scan_loads, at_end = [(net, 0, 0)], [], None
            while frontier:
                current, parity, depth = frontier.pop()
                if current == end:
                    at_end = (parity, depth)
                for name, pin in loads.get(current, []):
                    master = cells[name][0]
                    if pin == "SI" and name in flops:
                        scan_loads.append((name, parity, depth))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        step = 1 if INVERTER.match(master) else 0
                        frontier.append((driven_by[name], parity ^ step, depth + 1))
            if at_end is not None and not scan_loads:
                inversions += at_end[0]
                repeaters += at_end[1]
                break
            if len(scan_loads) != 1 or at_end is not None:
                problems.append(f"chain {chain} forks or stops at net {net} after {len(order)} flops")
                break
            flop, parity, depth = scan_loads[0]
            if flop in seen:
                problems.append(f"chain {chain} meets flop {flop} a second time")
                break
            seen.add(flop)
            order.append(flop)
            inversions += parity + 1
            repeaters += depth
            net = driven_by.get(flop)
        chains.append({"chain": chain, "length": len(order), "inverting": inversions % 2,
                       "inversions": inversions, "repeaters": repeaters, "flops": order})
    off_chain = sorted(flops - seen)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    return chains, problems, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--json", required=True, help="chains with their flops in shift order")
    parser.add_argument("--plusargs", required=True, help="lengths and polarities for the testbench")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    try:
        cells, find = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    chains, problems, flop_count = trace(cells, find)

    print(f"scan_chains: {len(cells)} cells, {flop_count} scan flops")
    print("chain  flops  inversions  repeaters  polarity")
    for chain in chains:
        polarity = "inverted" if chain["inverting"] else "true"
        print(f"{chain['chain']:5d}  {chain['length']:5d}  {chain['inversions']:10d}  "
              f"{chain['repeaters']:9d}  {polarity}")

    Path(args.json).write_text(json.dumps({"netlist": str(args.netlist), "chains": chains}, indent=1) + "\n")
    Path(args.plusargs).write_text("".join(
        f"+length{chain['chain']}={chain['length']} +invert{chain['chain']}={chain['inverting']}\n"
        for chain in chains))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not chains or min(chain["length"] for chain in chains) == 0:
        print("scan_chains: FAIL")
        return 1
    print(f"scan_chains: {sum(chain['length'] for chain in chains)} flops on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
