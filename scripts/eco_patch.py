#!/usr/bin/env python3
# Functional ECO patch from the patched netlist and the routed database
#
# Every net of the patched netlist and of the routed database's netlist is
# simulated on the same 8,192 random patterns, from leaves named alike in
# both: ports, register and memory outputs, clock gates. A register, memory or
# clock gate input whose signature differs is a changed sink, and a register
# that the database lacks is new. The patch rebuilds each changed sink's
# fan-in cone from the patched netlist, taking every net whose signature the
# database already has from the database instead of copying its logic. A
# match by signature is not a proof: the ECO layout's equivalence check
# proves the result. The output is a Tcl file of database edits for the ECO
# stage and a JSON summary.

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
WORDS = 128
RICH = 0.005


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty_functions(paths):
    # Output pin functions of the combinational cells, as Python expressions
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def leaf_signature(name):
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    words = rng.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    # Half the patterns even, a quarter mostly 0 and a quarter mostly 1
    signature = words[0].copy()
    quarter = WORDS // 4
    signature[2 * quarter:3 * quarter] &= words[1][2 * quarter:3 * quarter]
    signature[3 * quarter:] |= words[2][3 * quarter:]
    return signature


def ones(signature):
    return int(np.unpackbits(signature.view(np.uint8)).sum())


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.aliases = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                names = " ".join(words[1:])
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
                if bus:
                    high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for name in rest.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name.strip()}[{bit}]"] = words[0]
                else:
                    for name in names.split(","):
                        self.ports[name.strip()] = words[0]
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                # Only the routed netlist's scan outputs: port = net
                if len(words) != 4 or words[2] != "=" or words[1] not in self.ports:
                    raise SystemExit(f"{path}: unhandled assign: {statement.strip()[:80]}")
                self.aliases[words[1]] = unescape(words[3])
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement.strip()[:120]}")
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            connections = {}
            for pin, net in CONNECTION.findall(pins.strip() + ","):
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin, most significant bit first
                    bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = unescape(net)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.signatures = {}

    def is_leaf(self, master):
        return bool(SEQUENTIAL.match(master))

    def inputs(self, name):
        master, connections = self.instances[name]
        return {p: n for p, n in connections.items() if self.directions[master][p] != "OUTPUT"}

    def signature(self, net, functions):
        # Iterative post-order walk, since cones can be deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target not in self.signatures:
                    stack.append(target)
                    continue
                self.signatures[current] = self.signatures[target]
                stack.pop()
                continue
            if current in self.ports and self.ports[current] == "input":
                self.signatures[current] = leaf_signature("port:" + current)
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"{self.path}: net {current} has no driver")
            name, pin = self.driver[current]
            master = self.instances[name][0]
            if self.is_leaf(master):
                self.signatures[current] = leaf_signature(f"leaf:{name}/{pin}")
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"{self.path}: no function for {master}/{pin}")
            values = {p: self.signatures[n] for p, n in inputs.items()}
            result = eval(functions[master][pin], {"__builtins__": {}}, values)
            if isinstance(result, (int, bool)):
                result = np.full(WORDS, np.uint64(2**64 - 1) if result else np.uint64(0), dtype=np.uint64)
            self.signatures[current] = np.asarray(result, dtype=np.uint64)
            stack.pop()
        return self.signatures[net]

    def sinks(self):
        # Register, memory and clock gate inputs
        result = {}
        for name, (master, connections) in self.instances.items():
            if self.is_leaf(master):
                for pin, net in self.inputs(name).items():
                    result[(name, pin)] = net
        return result


def main():
    parser = argparse.ArgumentParser(description="Write the database edits of a functional ECO.")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    print("eco patch: reading the netlists")
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)

    # Sinks whose function changed, and new registers; scan pins are the layout's own
    routed_sinks = routed.sinks()
    changed = []
    for (name, pin), net in sorted(patched.sinks().items()):
        if name not in routed.instances:
            continue
        if (name, pin) not in routed_sinks:
            raise SystemExit(f"eco patch: {name}/{pin} is not connected in the routed database")
        if not np.array_equal(patched.signature(net, functions), routed.signature(routed_sinks[(name, pin)], functions)):
            changed.append((name, pin))
    new_registers = sorted(name for name, (master, _) in patched.instances.items()
                           if patched.is_leaf(master) and name not in routed.instances)
    missing = [name for name, (master, _) in routed.instances.items()
               if routed.is_leaf(master) and name not in patched.instances]
    if missing:
        raise SystemExit(f"eco patch: {len(missing)} registers, memories or clock gates of the database are gone, "
                         f"such as {missing[0]}; removing them is not handled")
    print(f"eco patch: {len(changed)} changed sinks, {len(new_registers)} new registers")

    # Database nets by signature, for the nets that carry information
    total = WORDS * 64
    by_signature = {}
    for net in list(routed.driver) + [p for p, d in routed.ports.items() if d == "input"]:
        signature = routed.signature(net, functions)
        count = ones(signature)
        if RICH * total < count < (1 - RICH) * total:
            by_signature.setdefault(signature.tobytes(), net)

    created_cells = {}
    created_nets = {}
    reused = set()

    def resolve(net):
        if net in created_nets:
            return created_nets[net]
        if net in patched.ports and patched.ports[net] == "input":
            created_nets[net] = net
            reused.add(net)
            return net
        name, pin = patched.driver[net]
        master = patched.instances[name][0]
        if patched.is_leaf(master):
            if name in routed.instances:
                target = routed.instances[name][1].get(pin)
                if target is None:
                    raise SystemExit(f"eco patch: {name}/{pin} has no net in the routed database")
                reused.add(target)
            else:
                target = f"eco_net_{len(created_nets)}"
            created_nets[net] = target
            return target
        signature = patched.signature(net, functions)
        count = ones(signature)
        key = signature.tobytes()
        if RICH * total < count < (1 - RICH) * total and key in by_signature:
            created_nets[net] = by_signature[key]
            reused.add(by_signature[key])
            return by_signature[key]
        target = f"eco_net_{len(created_nets)}"
        created_nets[net] = target
        inputs = {p: resolve(n) for p, n in sorted(patched.inputs(name).items())}
        cell = f"eco_cell_{len(created_cells)}"
        created_cells[cell] = (master, pin, target, inputs)
        return target

    patched_sinks = patched.sinks()
    sink_nets = {sink: resolve(patched_sinks[sink]) for sink in changed}
    registers = {}
    for name in new_registers:
        master, connections = patched.instances[name]
        registers[name] = (master, {pin: resolve(net) for pin, net in connections.items()
                                    if patched.directions[master][pin] != "OUTPUT" and pin != "CLK"})
    for name in new_registers:
        master, connections = patched.instances[name]
        for pin, net in connections.items():
            if patched.directions[master][pin] == "OUTPUT":
                if net not in created_nets:
                    created_nets[net] = f"eco_net_{len(created_nets)}"
                registers[name][1][pin] = created_nets[net]

    # Tcl edits, in the order that the ECO stage's helpers expect
    new_nets = sorted(set(created_nets.values()) - reused, key=lambda n: int(n.rsplit("_", 1)[1]))
    lines = ["# Generated by scripts/eco_patch.py from the patched netlist and the routed database; do not edit"]
    for net in new_nets:
        lines.append(f"eco_net {net}")
    for name, (master, pins) in registers.items():
        lines.append(f"eco_register {{{name}}} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in sorted(pins.items()))}}}")
    for cell, (master, pin, target, inputs) in sorted(created_cells.items(), key=lambda c: int(c[0].rsplit("_", 1)[1])):
        pins = " ".join(f"{p} {{{n}}}" for p, n in inputs.items())
        lines.append(f"eco_cell {cell} {master} {pin} {target} {{{pins}}}")
    for (name, pin), net in sink_nets.items():
        lines.append(f"eco_sink {{{name}}} {pin} {{{net}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    by_master = defaultdict(int)
    for master, *_ in created_cells.values():
        by_master[master] += 1
    summary = {
        "changed_sinks": [f"{name}/{pin}" for name, pin in changed],
        "new_registers": new_registers,
        "cells_created": len(created_cells),
        "nets_created": len(new_nets),
        "nets_reused": len(reused),
        "cells_by_master": dict(sorted(by_master.items())),
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=2)
    print(f"eco patch: {len(created_cells)} cells and {len(new_registers)} registers to create, "
          f"{len(reused)} nets taken from the database")
    print("eco patch: changed inputs of existing registers:", " ".join(summary["changed_sinks"]) or "none")


if __name__ == "__main__":
    sys.exit(main())
