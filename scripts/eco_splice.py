#!/usr/bin/env python3
"""Splice of a metal-only ECO's routed nets."""

import argparse
import sys


class SpliceError(Exception):
    pass


def read_sections(path):
    """Lines of a DEF outside its NETS section, and the section's entries by net name in order."""
    head, tail, nets, order = [], [], {}, []
    where = head
    entry = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if where is head and text.startswith("NETS "):
                head.append(line)
                where = nets
                continue
            if where is nets:
                if text == "END NETS":
                    if entry is not None:
                        raise SpliceError(f"{path}: net {entry[0]} has no end")
                    where = tail
                    tail.append(line)
                    continue
                if entry is None:
                    if not text.startswith("- "):
                        raise SpliceError(f"{path}: cannot read the NETS line {text[:60]}")
                    entry = [text.split()[1], [line]]
                else:
                    entry[1].append(line)
                if text.endswith(";"):
                    name, lines = entry
                    if name in nets:
                        raise SpliceError(f"{path}: net {name} twice")
                    nets[name] = "".join(lines)
                    order.append(name)
                    entry = None
                continue
            where.append(line)
    if where is not tail:
        raise SpliceError(f"{path}: no complete NETS section")
    return head, tail, nets, order


def connections(text):
    """Pins of a net entry, in the order written, without its wiring."""
    pins = []
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    at = 2
    while at < len(words) and words[at] == "(":
        pins.append((words[at + 1], words[at + 2]))
        at += 4
    return pins


def compare(start_head, start_tail, start_nets, head, tail, nets, order, changed):
    """Problems of a layout against its start, beyond the changed nets, with the counts."""
    problems = []

    # Hold every section but the nets to the start, without the comment lines,
    # which carry the writer's stamp
    for name, start, edited in (("header and cells", start_head[:-1], head[:-1]),
                                ("sections after the nets", start_tail, tail)):
        if [line for line in start if not line.startswith("#")] != [line for line in edited if not line.startswith("#")]:
            problems.append(f"the {name} differ from the start's")

    # Hold every other net to the start, pins and wiring
    unchanged = [name for name in order if name not in changed]
    moved = [name for name in unchanged if start_nets.get(name) != nets[name]]
    gone = [name for name in start_nets if name not in nets]
    for name in moved[:5]:
        problems.append(f"{name}: not on the list of changed nets, and its entry differs from the start's")
    for name in gone[:5]:
        problems.append(f"{name}: in the start and not in the ECO")
    new = [name for name in changed if name not in start_nets]
    print(f"eco_splice: {len(unchanged)} other nets, {len(unchanged) - len(moved)} equal to the start's, "
          f"{len(moved)} not")
    print(f"eco_splice: {len(changed) - len(new)} nets of the start routed again, {len(new)} new nets")
    for name in changed:
        if name not in nets:
            problems.append(f"{name}: not in the layout")
        elif "ROUTED" not in nets[name]:
            problems.append(f"{name}: no wiring")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed layout that the ECO starts from")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--edited", help="DEF after the edits, the changed nets without wiring")
    parser.add_argument("--routed", help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--out", help="spliced DEF")
    parser.add_argument("--final", help="final DEF of the ECO, compared with the start and not written")
    args = parser.parse_args()
    if not args.final and not (args.edited and args.routed and args.out):
        parser.error("give --edited, --routed and --out, or --final")

    changed = [line.split()[0] for line in open(args.changed) if line.strip()]
    print(f"eco_splice: {len(changed)} changed nets")
    start_head, start_tail, start_nets, _ = read_sections(args.start)

    # Compare a final DEF
    if args.final:
        head, tail, nets, order = read_sections(args.final)
        problems = compare(start_head, start_tail, start_nets, head, tail, nets, order, changed)
        for problem in problems:
            print(f"FAIL  {problem}")
        if not problems:
            print(f"eco_splice: {args.final} differs from the start only in the changed nets")
        return 1 if problems else 0

    # Take each changed net's wiring from the scratch session
    head, tail, nets, order = read_sections(args.edited)
    _, _, routed, _ = read_sections(args.routed)
    problems = []
    for name in changed:
        if name not in nets:
            problems.append(f"{name}: not in the edited layout")
            continue
        if name not in routed:
            problems.append(f"{name}: not routed in the scratch session")
            continue
        if connections(routed[name]) != connections(nets[name]):
            problems.append(f"{name}: routed with other pins than the edit gave it")
        nets[name] = routed[name]
    problems += compare(start_head, start_tail, start_nets, head, tail, nets, order, changed)

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1
    with open(args.out, "w") as out:
        out.writelines(head)
        out.writelines(nets[name] for name in order)
        out.writelines(tail)
    print(f"eco_splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SpliceError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
