#!/usr/bin/env python3
"""Bump feed points on the top's M9 straps."""

import argparse
import re
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_PAD = 16.0
# The pad touches each strap along its whole length, so each strap gets a feed point every
# 4 um under the pad rather than one at its centre.
PAD_STEPS = (-6.0, -2.0, 2.0, 6.0)
SUPPLY_VOLTS = {"VDD": 0.63, "VSS": 0.0}


def read_straps(def_path, layer):
    """Return the vertical straps of each supply net on a layer as (x, y_low, y_high, width)."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(value) / units for value in die.groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {net: [] for net in SUPPLY_VOLTS}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = (rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                   r"\( (\S+) (\S+) \)")
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((float(y1), float(y2)))
            straps[net].append((float(x1) / units, low / units, high / units,
                                float(width) / units))
    return die, straps


def centre_between_straps(x, y, net_straps):
    """Return the midpoint of the two straps of a net nearest to a bump.

    The straps of the two nets interleave at half their pitch, so a pad centred on one of
    them covers three straps of its net and one centred between two covers four. Each bump
    is moved by at most a quarter of the strap pitch to stand between two of its own.
    """
    columns = sorted({strap_x for strap_x, low, high, _ in net_straps if low <= y <= high},
                     key=lambda strap_x: abs(strap_x - x))
    if len(columns) < 2:
        raise SystemExit(f"fewer than two straps under the bump at ({x:.2f}, {y:.2f})")
    return (columns[0] + columns[1]) / 2


def bump_points(die, straps, layer):
    """Place bumps on a checkerboard centred on the die and feed each on its net's straps under the pad."""
    points = {net: [] for net in SUPPLY_VOLTS}
    columns = int((die[2] - die[0] - BUMP_PAD) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - BUMP_PAD) // BUMP_PITCH) + 1
    x_start = (die[0] + die[2] - BUMP_PITCH * (columns - 1)) / 2
    y_start = (die[1] + die[3] - BUMP_PITCH * (rows - 1)) / 2
    for column in range(columns):
        for row in range(rows):
            x = x_start + BUMP_PITCH * column
            y = y_start + BUMP_PITCH * row
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = centre_between_straps(x, y, straps[net])
            for strap_x, low, high, _ in straps[net]:
                if abs(strap_x - x) > BUMP_PAD / 2:
                    continue
                for step in PAD_STEPS:
                    if low <= y + step <= high:
                        points[net].append((layer, round(strap_x, 4), round(y + step, 4)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the top with its power grid")
    parser.add_argument("toml", help="sources fragment to write")
    parser.add_argument("--csv-dir", help="folder for one source file a net for the drop analysis")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    points = bump_points(die, straps, args.layer)
    for net, net_points in points.items():
        print(f"{net}: {len(straps[net])} straps, {len(net_points)} feed points")
        if not net_points:
            raise SystemExit(f"no {args.layer} strap of {net} lies under a bump")

    lines = ["# Bump feed points of the top, on the M9 straps under each bump", "[power]"]
    for net, net_points in points.items():
        entries = ",\n".join(f'  ["{layer}", {x:.4f}, {y:.4f}]' for layer, x, y in net_points)
        lines.append(f"sources.{net} = [\n{entries},\n]")
    Path(args.toml).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.toml}")

    if args.csv_dir:
        for net, net_points in points.items():
            path = Path(args.csv_dir) / f"bumps_{net}.csv"
            rows = [f"{x:.4f}, {y:.4f}, 1.6, {SUPPLY_VOLTS[net]}" for _, x, y in net_points]
            path.write_text("\n".join(rows) + "\n")
            print(f"wrote {path}")


if __name__ == "__main__":
    main()
