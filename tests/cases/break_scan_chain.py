#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken by two swapped scan inputs."""

import argparse
import json
import re
import sys
from pathlib import Path


def scan_input_span(text, instance):
    """Start and end of the SI connection inside an instance."""
    escaped = re.escape(instance)
    header = re.search(rf"^\s*\w+\s+(\\{escaped}\s|{escaped})\s*\(", text, re.M)
    if not header:
        raise ValueError(f"no instance {instance}")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, header.end(), end)
    if not pin:
        raise ValueError(f"no SI pin on {instance}")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="traced chains of the netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="the flop here and the next swap SI")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = json.loads(Path(args.chains).read_text())["chains"][args.chain]["flops"]
    first, second = flops[args.position], flops[args.position + 1]

    # Swap the later connection first, so that the earlier offsets stay valid
    spans = sorted([(scan_input_span(text, first), first), (scan_input_span(text, second), second)])
    (early, early_name), (late, late_name) = spans
    early_net, late_net = text[early[0]:early[1]], text[late[0]:late[1]]
    text = text[:late[0]] + early_net + text[late[1]:]
    text = text[:early[0]] + late_net + text[early[1]:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"break_scan_chain: chain {args.chain}, SI of {early_name} ({early_net.strip()}) "
          f"and {late_name} ({late_net.strip()}) swapped, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
