#!/usr/bin/env python3
# Frozen-check exceptions of the ECO
#
# Writes the except list of the ECO sign-off configuration from the ECO
# stage's change report, or with --check holds the committed list to the
# report: the removed and moved cells and the added flops, each group under
# its reason.
# With --figures it also holds the stage's counts to the sign-off run's.

import argparse
import json
import re
import sys

BEGIN = "# Exceptions: written by scripts/eco_exceptions.py from the ECO stage's change report"
END = "# End of the exceptions"

REASONS = {
    "removed": "removed: the release's cells of status bits 43:32 (the gating to 0 on the status beat, inside the "
               "beat multiplexer of those bits) and their buffers, which drove nothing once the patched cones took "
               "their registers' inputs",
    "flop": "added flops: the weight's counts, accumulator, status record and status queue, on leaves of the "
            "ungated clock tree",
    "moved": "moved by the ECO's legalization, resized or not",
}


def plain(name):
    # Sign-off prints database names without the escapes of their brackets
    return name.replace("\\[", "[").replace("\\]", "]")


def read_report(path):
    changes = {"added": [], "removed": [], "resized": [], "moved": [], "flop": []}
    counts = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] in ("cells_added", "cells_removed", "cells_resized", "cells_moved",
                                             "nets_rerouted", "flops_added"):
            counts[words[0]] = int(words[1])
        elif words[0] == "added":
            changes["added"].append(plain(words[1]))
            if words[2].startswith(("SDF", "DFF")):
                changes["flop"].append(plain(words[1]))
        elif words[0] in ("removed", "resized", "moved"):
            changes[words[0]].append(plain(words[1]))
        elif words[0] not in ("clock", "stitch", "rerouted"):
            raise SystemExit(f"eco exceptions: unparsed line in {path}: {line.strip()}")
    for key, kind in (("cells_added", "added"), ("cells_removed", "removed"), ("cells_resized", "resized"),
                      ("cells_moved", "moved"), ("flops_added", "flop")):
        if key not in counts:
            raise SystemExit(f"eco exceptions: {path} has no {key}")
        if counts[key] != len(changes[kind]):
            raise SystemExit(f"eco exceptions: {path} counts {counts[key]} for {key} but lists {len(changes[kind])}")
    return changes, counts


def block(changes):
    lines = [BEGIN, "except = ["]
    for kind in ("removed", "flop", "moved"):
        if not changes[kind]:
            continue
        lines.append(f"  # {REASONS[kind]}")
        lines += [f'  "{name}",' for name in sorted(changes[kind])]
    lines.append("]")
    # Cells resized where they stand keep their places, which is all that
    # the frozen placement holds, so they need no entry
    if changes["resized"]:
        lines.append(f"# Resized in place by the ECO's repair, not listed: {', '.join(sorted(changes['resized']))}")
    lines.append(END)
    return "\n".join(lines)


def listed(text):
    if BEGIN not in text or END not in text:
        raise SystemExit("eco exceptions: the configuration has no generated exception list")
    section = text[text.index(BEGIN):text.index(END)]
    return sorted(re.findall(r'^\s*"([^"]+)",', section, re.M))


def main():
    parser = argparse.ArgumentParser(description="Write or check the ECO sign-off's frozen exceptions.")
    parser.add_argument("--report", required=True, help="the ECO stage's change report")
    parser.add_argument("--config", required=True, help="the ECO sign-off configuration")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--figures", help="a sign-off report.json whose frozen figures must equal the stage's counts")
    args = parser.parse_args()

    changes, counts = read_report(args.report)
    text = open(args.config).read()
    failed = False
    if args.check:
        expected = sorted(set(changes["removed"] + changes["flop"] + changes["moved"]))
        have = listed(text)
        missing = sorted(set(expected) - set(have))
        extra = sorted(set(have) - set(expected))
        if missing or extra:
            failed = True
            print(f"FAIL exceptions: {len(missing)} changes not listed (such as {missing[:3]}), "
                  f"{len(extra)} listed but not changed (such as {extra[:3]})")
        else:
            print(f"PASS exceptions: the configuration lists the {len(have)} cells that the stage removed or "
                  f"moved and the flops it added ({len(changes['resized'])} more resized in place)")
    else:
        new = block(changes)
        if BEGIN in text:
            text = text[:text.index(BEGIN)] + new + text[text.index(END) + len(END):]
        else:
            text = text.rstrip("\n") + "\n" + new + "\n"
        open(args.config, "w").write(text)
        print(f"eco exceptions: wrote {sum(len(changes[k]) for k in ('removed', 'flop', 'moved'))} names")

    if args.figures:
        figures = json.load(open(args.figures)).get("figures", {})
        for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            if key not in figures:
                failed = True
                print(f"FAIL figures: the sign-off report has no {key}")
            elif figures[key] != counts[key]:
                failed = True
                print(f"FAIL figures: sign-off counts {key} = {figures[key]}, the ECO stage {counts[key]}")
            else:
                print(f"PASS figures: {key} = {counts[key]} in both")
        print(f"note: nets rerouted: the stage destroyed the wires of {counts['nets_rerouted']} nets, sign-off "
              f"counts {figures.get('nets_rerouted', 'none')} nets whose wires differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
