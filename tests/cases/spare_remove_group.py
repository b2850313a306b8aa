#!/usr/bin/env python3
"""Copy of a DEF without one spare group."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", default="05", help="two-digit group number")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = f"spare_{args.group}_"
    tie = f"{prefix}tie"
    connection = re.compile(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)\s?")

    # Count what goes, so that the section counts can be fixed on the way through
    components = nets = 0
    section = None
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"], ["END"]):
                section = words[0]
            elif len(words) >= 2 and words[0] == "-":
                components += section == "COMPONENTS" and words[1].startswith(prefix)
                nets += section == "NETS" and words[1] == tie
    if not components:
        print(f"spare_remove_group: no component of group {args.group} in {args.def_file}")
        return 1

    # Copy without the group
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    section = None
    dropping = False
    connections = 0
    with open(args.def_file) as stream, open(args.out, "w") as out:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - components} ;\n"
            elif words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) - nets} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif section and len(words) >= 2 and words[0] == "-":
                dropping = words[1].startswith(prefix) and (section == "COMPONENTS" or words[1] == tie)
            if section and dropping:
                if line.rstrip().endswith(";"):
                    dropping = False
                continue
            if section == "NETS" and prefix in line:
                line, found = connection.subn("", line)
                connections += found
            out.write(line)
    print(f"spare_remove_group: group {args.group} left out, {components} components, {nets} tie net and "
          f"{connections} connections on other nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
