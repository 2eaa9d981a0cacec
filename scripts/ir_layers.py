#!/usr/bin/env python3
# Drop of the worst clock cells, layer by layer

import argparse
import csv
import re
import sys
import time

import numpy

from ir_place import read_placement, to_top

NETS = ("VDD", "VSS")
NODE = re.compile(r"^(p\d+_)?(?:iterm)?node_(m\d)_(-?\d+)_(-?\d+)$")
PROBE_LAYERS = ("m1", "m2", "m5", "m6")
TOP_LAYERS = ("m6", "m7", "m8", "m9")
STARTED = time.monotonic()


def fail(message):
    print(f"ir_layers: error: {message}", file=sys.stderr)
    sys.exit(2)


def say(message):
    print(f"ir_layers: [{time.monotonic() - STARTED:6.1f} s] {message}", flush=True)


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error}")


# Sort the solved nodes by network and layer, in um
def read_nodes(path, prefixes):
    with open_or_fail(path) as stream:
        names = stream.readline().split()
        values = numpy.array(stream.readline().split(), dtype=float)
    if len(names) != len(values) or not names:
        fail(f"{path} has {len(names)} names and {len(values)} values")
    grouped = {}
    for name, value in zip(names, values):
        match = NODE.match(name.lower())
        if not match:
            continue
        network = match.group(1) or ""
        if network and network not in prefixes:
            fail(f"{path} names {name} of no known copy")
        grouped.setdefault((network, match.group(2)), []).append(
            (int(match.group(3)) / 1000, int(match.group(4)) / 1000, value))
    return {key: numpy.array(rows) for key, rows in grouped.items()}


def worst_cells(path):
    cells = {}
    with open_or_fail(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["rank"] == "1":
                cells[(row["net"], row["level"])] = (row["cell"], float(row["x_um"]), float(row["y_um"]),
                                                     float(row["drop_v"]))
    if not cells:
        fail(f"{path} ranks no clock cells")
    return cells


# Drop of the layer's node nearest to a point, and its place
def nearest(nodes, x, y, rail):
    index = int(numpy.argmin(numpy.hypot(nodes[:, 0] - x, nodes[:, 1] - y)))
    return abs(rail - nodes[index, 2]), nodes[index, 0], nodes[index, 1]


def main():
    parser = argparse.ArgumentParser(description="drop of the worst clock cells, layer by layer")
    parser.add_argument("--top", required=True, help="top run folder with the placement")
    parser.add_argument("--solved", required=True, help="folder with the coupled solutions and clock cells")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    placement = read_placement(f"{arguments.top}/placement.txt", fail)
    copies = sorted(placement)
    prefixes = {f"p{index}_": copy for index, copy in enumerate(copies)}
    cells = worst_cells(f"{arguments.solved}/clock_cells.tsv")
    lines = [f"Drop of the worst clock cell of each copy and rail, at the nearest node of each layer "
             f"(coupled solve, {arguments.solved})",
             "The partition's layers are read in its own network, the top's above the cell. Each step is the "
             "drop between one layer and the next one down."]
    for net in NETS:
        rail = arguments.supply if net == "VDD" else 0.0
        nodes = read_nodes(f"{arguments.solved}/coupled_{net}.txt", prefixes)
        say(f"{net}: read {sum(len(rows) for rows in nodes.values())} nodes")

        # Walk from the cell up to the bumps
        for index, copy in enumerate(copies):
            prefix = f"p{index}_"
            cell, x, y, drop = cells[(net, copy)]
            top_x, top_y = to_top(placement[copy], x, y)
            ladder = [("cell", drop)]
            for layer in PROBE_LAYERS:
                ladder.append((f"partition {layer.upper()}", nearest(nodes[(prefix, layer)], x, y, rail)[0]))
            for layer in TOP_LAYERS:
                ladder.append((f"top {layer.upper()}", nearest(nodes[("", layer)], top_x, top_y, rail)[0]))
            ladder.append(("bump", 0.0))
            steps = ", ".join(f"{upper} to {lower} {1000 * (value - below):.2f}"
                              for (upper, value), (lower, below) in zip(ladder, ladder[1:]))
            lines.append(f"{net} {copy} {cell} at ({x:.2f}, {y:.2f}) in the partition: {1000 * drop:.2f} mV; "
                         f"{steps}")

            # Spread of the copy's M6 pins in the joined network
            pins = nodes[(prefix, "m6")]
            pin_drops = numpy.abs(rail - pins[:, 2])
            lines.append(f"{net} {copy} M6 pins: {1000 * pin_drops.min():.2f} to {1000 * pin_drops.max():.2f} mV, "
                         f"mean {1000 * pin_drops.mean():.2f} mV")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
