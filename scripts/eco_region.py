#!/usr/bin/env python3
"""Picture of the ECO's region"""

# Draws the cells of a window of the final DEF as an SVG: start cells grey, fill and blocks
# pale, the ECO's cells red, and the wires of the ECO's new nets blue. ImageMagick turns it into a PNG.

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start_def")
parser.add_argument("final_def")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read cell sizes
sizes = {}
for path in args.lef:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path):
    cells = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells, units


def read_new_wires(path, prefix, units):
    segments = []
    in_nets = False
    net = None
    layer = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for line in open(path):
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
            continue
        if not net or not net.startswith(prefix):
            continue
        for keyword in ("ROUTED", "NEW"):
            if keyword in words:
                layer = words[words.index(keyword) + 1]
        previous = None
        for x, y in point.findall(line):
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
    return segments


start, _ = read_components(args.start_def)
final, units = read_components(args.final_def)
x1, y1, x2, y2 = args.window
scale = 1400.0 / max(x2 - x1, y2 - y1)
width = (x2 - x1) * scale
height = (y2 - y1) * scale

# Draw the cells, then the new wires
shapes = []
added = 0
for name, (master, x, y, orient) in final.items():
    size = sizes.get(master)
    if size is None or x > x2 or y > y2 or x + size[0] < x1 or y + size[1] < y1:
        continue
    new = name.startswith(args.prefix) and name not in start
    added += new
    if new:
        colour, stroke = "#e00000", 'stroke="#e00000" stroke-width="2"'
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")) or size[0] > 5:
        colour, stroke = "#f0f0f0", 'stroke="none"'
    else:
        colour, stroke = "#c8c8c8", 'stroke="#ffffff" stroke-width="0.5"'
    shapes.append(f'<rect x="{(x - x1) * scale:.1f}" y="{(y2 - y - size[1]) * scale:.1f}" '
                  f'width="{size[0] * scale:.1f}" height="{size[1] * scale:.1f}" fill="{colour}" {stroke}/>')
shapes.sort(key=lambda shape: "#e00000" in shape)
for layer, (ax, ay), (bx, by) in read_new_wires(args.final_def, args.prefix, units):
    shapes.append(f'<line x1="{(ax - x1) * scale:.1f}" y1="{(y2 - ay) * scale:.1f}" x2="{(bx - x1) * scale:.1f}" '
                  f'y2="{(y2 - by) * scale:.1f}" stroke="#1040ff" stroke-width="1.5"/>')

svg = args.out.rsplit(".", 1)[0] + ".svg"
with open(svg, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
                 f'<rect width="100%" height="100%" fill="#ffffff"/>' + "".join(shapes) + "</svg>\n")
subprocess.run(["convert", svg, args.out], check=True)
print(f"region {x1:g} {y1:g} {x2:g} {y2:g} um: {added} new cells drawn, picture written to {args.out}")
if added == 0:
    sys.exit("no new cell lies in the window")
