#!/usr/bin/env python3
"""Sign-off slack before and after the ECO"""

# Prints a reStructuredText table with a row for each mode and corner, and for each kind of
# slack the ECO's figure with its change from the start, from the two sign-off reports. It
# fails when a kind is missing from either.

import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold", "min_period")
MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        number = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not number:
            sys.exit(f"cannot read the slack of {item['name']} in {path}: {item['text']}")
        found[item["name"]] = float(number.group(1)) * 1000.0
    return found


start, final = slacks(sys.argv[1]), slacks(sys.argv[2])
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Mode\n     - Corner" + "".join(f"\n     - {kind.replace('_', ' ')} (ps)" for kind in KINDS))
for mode in MODES:
    for corner in CORNERS:
        print(f"   * - {mode}\n     - {corner}")
        for kind in KINDS:
            name = f"{kind}/{mode}/{corner}"
            if name not in start or name not in final:
                sys.exit(f"no slack {name} in both reports")
            before, after = start[name], final[name]
            print(f"     - {after:+.1f} ({after - before:+.1f})")
