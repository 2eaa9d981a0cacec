#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import os
import re
import subprocess

import numpy


def read_die_and_blocks(def_path, sizes):
    die = None
    blocks = []
    units = 1000.0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    blocks.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f"no die area in {def_path}")
    return die, blocks


def read_congestion(report_path):
    cells = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+)")
    box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    capacity = usage = None
    with open(report_path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = box_pattern.search(line)
            if match and capacity is not None:
                box = tuple(float(value) for value in match.groups())
                cells.append((box, usage / max(capacity, 1)))
                capacity = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--block", action="append", default=[],
                        help="master:width:height of a block to outline")
    args = parser.parse_args()

    sizes = {}
    for item in args.block:
        name, width, height = item.split(":")
        sizes[name] = (float(width), float(height))
    (die_width, die_height), blocks = read_die_and_blocks(args.def_file, sizes)
    cells = read_congestion(args.report)
    print(f"{len(cells)} congested gcell edges read from {args.report}")

    # Paint the worst ratio of each pixel, white under 100% and red to 200%
    scale = args.pixels_per_um
    columns = int(die_width * scale) + 1
    rows = int(die_height * scale) + 1
    ratio = numpy.zeros((rows, columns))
    for (x0, y0, x1, y1), value in cells:
        c0, c1 = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        r0, r1 = int((die_height - y1) * scale), max(int((die_height - y0) * scale), int((die_height - y1) * scale) + 1)
        ratio[r0:r1, c0:c1] = numpy.maximum(ratio[r0:r1, c0:c1], value)
    image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    over = numpy.clip(ratio - 1.0, 0.0, 1.0)
    hot = ratio > 1.0
    image[hot, 1] = (200 * (1.0 - over[hot])).astype(numpy.uint8)
    image[hot, 2] = (200 * (1.0 - over[hot])).astype(numpy.uint8)
    near = (ratio > 0.0) & ~hot
    image[near] = (255, 220, 120)

    # Outline the blocks
    for x0, y0, x1, y1 in blocks:
        c0, c1 = int(x0 * scale), min(int(x1 * scale), columns - 1)
        r0, r1 = int((die_height - y1) * scale), min(int((die_height - y0) * scale), rows - 1)
        image[r0:r1 + 1, [c0, c1]] = (0, 0, 160)
        image[[r0, r1], c0:c1 + 1] = (0, 0, 160)

    # Write a PPM and convert it
    ppm = args.image + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["convert", ppm, args.image], check=True)
    os.remove(ppm)
    print(f"congestion map written to {args.image}, worst {100 * ratio.max():.0f}%")


if __name__ == "__main__":
    main()
