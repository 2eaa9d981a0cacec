#!/usr/bin/env python3
"""Hold every net but the ECO's for the router"""

# Writes a copy of the placed ECO's DEF in which every routed net whose pins the ECO did not
# change is a special net, its wires turned into special wires of the layer's own width with
# the regular wires' half-width end extensions, and its patches into rectangles. The nets that
# touch a new cell keep only their connections, so the router routes them alone and cannot
# move any other wire. It also writes the list of those nets.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("placed_def")
parser.add_argument("held_def")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--prefix", default="eco_", help="name prefix of the ECO's cells")
parser.add_argument("--changed", required=True, help="file for the names of the nets left to route")
args = parser.parse_args()

# Read the layers' widths in database units
# A layer's first WIDTH is its default one; via definitions name layers again later.
text = open(args.placed_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
widths = {}
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) > 1:
        layer = words[1]
    elif layer and words[:1] == ["WIDTH"]:
        widths.setdefault(layer, round(float(words[1]) * units))
        layer = None
    elif words[:1] == ["END"]:
        layer = None


def section(name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"END {name}", start)
    body = text[text.index("\n", start) + 1:end]
    return start, end, body


def special_wiring(route):
    """Turn the regular wiring after '+ ROUTED' into special wiring and rectangles"""
    wires = []
    rects = []
    for element in re.split(r"\bNEW\b", route):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        name = tokens[0]
        if name not in widths:
            sys.exit(f"eco_hold_nets: no width for layer {name}")
        width = widths[name]
        point = None
        after_via = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if token == "(" and after_via:
                    sys.exit("eco_hold_nets: a wire goes on after a via in one element")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    wires.append(f"{name} {width} ( {point[0]} {point[1]} {point[2]} ) ( {x} {y} {extension} )")
                point = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                left, bottom, right, top = map(int, tokens[index + 2:close])
                rects.append(f"+ RECT {name} ( {point[0] + left} {point[1] + bottom} ) "
                             f"( {point[0] + right} {point[1] + top} )")
                index = close + 1
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                sys.exit(f"eco_hold_nets: {token} in regular wiring is not handled")
            else:
                wires.append(f"{name} {width} ( {point[0]} {point[1]} ) {token}")
                after_via = True
                index += 1
    return wires, rects


# Sort the regular nets
nets_start, nets_end, nets_body = section("NETS")
held = []
changed = []
plain = []
for block in (part.strip() for part in nets_body.split(";\n")):
    if not block.startswith("- "):
        continue
    routed = block.find("+ ROUTED")
    connections = block if routed < 0 else block[:routed].rstrip()
    if f"( {args.prefix}" in connections:
        changed.append(connections)
    elif routed < 0:
        plain.append(block)
    else:
        wires, rects = special_wiring(block[routed + len("+ ROUTED"):])
        held.append(connections + "\n      + ROUTED " + "\n      NEW ".join(wires)
                    + "".join(f"\n      {rect}" for rect in rects))

# Write the held copy, with the held nets after the supply nets
special_start, special_end, special_body = section("SPECIALNETS")
count = int(text[special_start:text.index("\n", special_start)].split()[1])
special = f"SPECIALNETS {count + len(held)} ;\n{special_body}" + "".join(f"{net} ;\n" for net in held)
regular = f"NETS {len(changed) + len(plain)} ;\n" + "".join(f"{net} ;\n" for net in changed + plain)
if not special_start < nets_start:
    sys.exit("eco_hold_nets: the special nets do not come before the nets")
with open(args.held_def, "w") as handle:
    handle.write(text[:special_start] + special + text[special_end:nets_start] + regular + text[nets_end:])
with open(args.changed, "w") as handle:
    handle.write("".join(connections.split()[1] + "\n" for connections in changed))
print(f"eco_hold_nets: {len(held)} nets held as special nets, {len(changed)} nets of the ECO left to route, "
      f"{len(plain)} unrouted nets kept")
if not changed:
    sys.exit("eco_hold_nets: no net touches a cell of the ECO")
