#!/usr/bin/env python3
"""Copy of an ECO record of used spares without its first entry."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dropped", help="file to name the spare left out in")
    args = parser.parse_args()

    record = json.loads(Path(args.record).read_text())
    spares = record.get("spares") or []
    if not spares:
        print(f"spare_drop_record: no used spare in {args.record}")
        return 1
    dropped = spares.pop(0)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(record, indent=2) + "\n")
    if args.dropped:
        Path(args.dropped).write_text(dropped["instance"] + "\n")
    print(f"spare_drop_record: {dropped['instance']} left out, {len(spares)} used spares kept, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
