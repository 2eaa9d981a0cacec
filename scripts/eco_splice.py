#!/usr/bin/env python3
"""Splice the routed ECO nets into the placed DEF"""

# Replaces the wiring of the listed nets in the placed ECO's DEF with their wiring from the
# held session's routed DEF. Every other net keeps its wires as they were.

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("placed_def")
parser.add_argument("routed_def")
parser.add_argument("changed")
parser.add_argument("spliced_def")
args = parser.parse_args()


def net_blocks(text):
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS", start)
    body = text[text.index("\n", start) + 1:end]
    return start, end, [part.strip() for part in body.split(";\n") if part.strip().startswith("- ")]


changed = set(open(args.changed).read().split())
placed = open(args.placed_def).read()
start, end, blocks = net_blocks(placed)
_, _, routed_blocks = net_blocks(open(args.routed_def).read())
routed = {block.split()[1]: block for block in routed_blocks if block.split()[1] in changed}
unrouted = sorted(name for name in changed if "+ ROUTED" not in routed.get(name, ""))
if unrouted:
    sys.exit(f"eco_splice: {len(unrouted)} nets of the ECO have no wiring, such as {unrouted[:3]}")

spliced = [routed.get(block.split()[1], block) for block in blocks]
with open(args.spliced_def, "w") as handle:
    handle.write(placed[:start] + f"NETS {len(spliced)} ;\n" + "".join(f"{block} ;\n" for block in spliced)
                 + placed[end:])
print(f"eco_splice: wiring of {len(routed)} nets spliced, {len(spliced) - len(routed)} nets kept")
