#!/usr/bin/env python3
# Clock-cell drop of each partition copy, top and partition together

import argparse
import csv
import os
import re
import sys
import time

import numpy

from ir_place import read_placement, to_partition, to_top

NETS = ("VDD", "VSS")
NODE = re.compile(r"^(?:ITerm)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
SINK = re.compile(r"^\* Sink for (\S+)/(\S+)$")
CONTROL = (".control", "op", "set wr_vecnames", "set wr_singlescale", "wrdata {solution} all", ".endc")
AGREEMENT = 0.01


def fail(message):
    print(f"ir_stackup: error: {message}", file=sys.stderr)
    sys.exit(2)


def say(message):
    print(f"ir_stackup: {message}", flush=True)


def open_or_fail(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot open {path}: {error}")


# Copy a grid deck for the circuit simulator
def prepare_deck(source, target, solution):
    start = time.monotonic()
    with open_or_fail(source) as stream:
        lines = stream.read().splitlines()
    footer = [index for index, line in enumerate(lines) if line.startswith(".")]
    wanted = {".OPTION NUMDGT=6": 1, ".OP": 1, ".END": 1}
    found = {}
    for index in footer:
        key = lines[index] if not lines[index].startswith(".SAVE") else ".SAVE"
        found[key] = found.get(key, 0) + 1
    for key, count in wanted.items():
        if found.get(key, 0) != count:
            fail(f"{source} holds {found.get(key, 0)} '{key}' lines, not {count}")
    unknown = set(found) - set(wanted) - {".SAVE"}
    if unknown:
        fail(f"{source} holds unexpected control lines: {', '.join(sorted(unknown))}")
    if lines[footer[-1]] != ".END" or any(line.strip() for line in lines[footer[-1] + 1:]):
        fail(f"{source} does not end with .END")

    # Drop the solver's own analysis and keep the node voltages instead
    with open_or_fail(target, "w") as out:
        for line in lines:
            if line in (".OP",) or line.startswith(".SAVE"):
                continue
            if line == ".OPTION NUMDGT=6":
                out.write(".OPTION NUMDGT=6 KLU\n")
            elif line == ".END":
                out.write("\n".join(step.format(solution=solution) for step in CONTROL) + "\n.END\n")
                break
            else:
                out.write(line + "\n")
    say(f"wrote {target}, {len(lines)} lines, solution to {solution}, in {time.monotonic() - start:.1f} s")


def node_point(name, where):
    match = NODE.match(name)
    if not match:
        fail(f"unparsed node name {name} in {where}")
    return match.group(1), float(match.group(2)) / 1000, float(match.group(3)) / 1000


# Read each copy's sink nodes and the deck's source voltage
def read_deck(path, net, copies):
    sinks = {copy: [] for copy in copies}
    currents = {copy: 0.0 for copy in copies}
    rails = set()
    owner = None
    with open_or_fail(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*"):
                match = SINK.match(line.strip())
                owner = None
                if match and match.group(1) in sinks:
                    if match.group(2) != net:
                        fail(f"{path}:{number} is a sink of {match.group(2)}, not {net}")
                    owner = match.group(1)
                continue
            if owner is not None:
                words = line.split()
                if len(words) != 5 or words[0][0] != "I" or words[3] != "DC":
                    fail(f"unparsed sink line {path}:{number}: {line.strip()}")
                node = words[1] if words[2] == "0" else words[2]
                layer, x, y = node_point(node, f"{path}:{number}")
                sinks[owner].append((node.lower(), layer, x, y))
                currents[owner] += float(words[4])
                owner = None
            elif line.startswith("V"):
                words = line.split()
                if len(words) != 5 or words[3] != "DC":
                    fail(f"unparsed source line {path}:{number}: {line.strip()}")
                rails.add(float(words[4]))
    for copy, nodes in sinks.items():
        if not nodes:
            fail(f"{path} holds no sinks for {copy}/{net}")
    if len(rails) != 1:
        fail(f"{path} holds sources at {len(rails)} voltages, not one")
    return sinks, currents, rails.pop()


# Read the node voltages that the circuit simulator wrote
def read_solution(path):
    with open_or_fail(path) as stream:
        names = stream.readline().split()
        values = stream.readline().split()
        if stream.readline().strip():
            fail(f"{path} holds more than one operating point")
    if not names or len(values) != len(names):
        fail(f"{path} has {len(names)} names and {len(values)} values")
    try:
        volts = numpy.array(values, dtype=float)
    except ValueError:
        fail(f"unparsed values in {path}")
    # The first column repeats a node as the scale, so a name may come twice, with one value
    table = {}
    for name, value in zip(names, volts):
        key = name.lower()
        if table.setdefault(key, value) != value:
            fail(f"{path} gives {name} two values")
    return table


# Read one level's voltage file: name to (x, y, volts)
def read_voltages(path):
    table = {}
    with open_or_fail(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {','.join(row)}")
            table[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
    return table


# Read the partition's die and clock cells
def read_probe_layout(path):
    die, cells = None, []
    with open_or_fail(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "clock":
                cells.append(words[1])
            elif words and words[0] == "die":
                die = [float(value) for value in words[1:5]]
    if not cells or die is None:
        fail(f"{path} lists no die or no clock cells")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="clock-cell drop of each partition copy, top and partition together")
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="copy a grid deck for the circuit simulator")
    deck.add_argument("source")
    deck.add_argument("target")
    deck.add_argument("--solution", required=True, help="file that the simulator writes the node voltages to")
    stack = commands.add_parser("stack", help="stack the top's drop at each clock cell's nearest pin on its own")
    stack.add_argument("--top", required=True, help="top run folder with the decks, voltage files and placement")
    stack.add_argument("--solved", help="folder with the simulator's node voltages, the top run folder if not given")
    stack.add_argument("--probe", required=True, help="partition run folder at the same power scale")
    stack.add_argument("--probe-layout", required=True, help="partition layout file listing its clock cells")
    stack.add_argument("--supply", type=float, required=True)
    stack.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "deck":
        prepare_deck(arguments.source, arguments.target, arguments.solution)
        return

    solved = arguments.solved or arguments.top
    placement = read_placement(f"{arguments.top}/placement.txt", fail)
    copies = sorted(placement)
    die, clock_cells = read_probe_layout(arguments.probe_layout)
    for copy, (_, _, _, width, height) in placement.items():
        if max(abs(die[0]), abs(die[1]), abs(die[2] - width), abs(die[3] - height)) > 1e-3:
            fail(f"{copy} is placed as {width} by {height} um, but the partition die is {die}")
    lines = []
    for net in NETS:
        start = time.monotonic()
        sinks, currents, source_volts = read_deck(f"{arguments.top}/pg_{net}.sp", net, copies)
        rail = arguments.supply if net == "VDD" else 0.0
        if abs(source_volts - rail) > 1e-6:
            fail(f"the {net} deck is fed at {source_volts} V, not {rail} V")
        volts = read_solution(f"{solved}/pg_{net}.txt")
        top_table = read_voltages(f"{arguments.top}/ir_{net}.csv")
        say(f"{net}: read the deck, {len(volts)} solved vectors and {len(top_table)} instance voltages "
            f"in {time.monotonic() - start:.1f} s")

        # Compare every top instance that has a node of its own
        matched, largest = 0, 0.0
        for name, (x, y, reference) in top_table.items():
            node = f"itermnode_m1_{round(1000 * x)}_{round(1000 * y)}"
            if node in volts:
                matched += 1
                largest = max(largest, abs(volts[node] - reference))
        lines.append(f"agree {net} {matched} {len(top_table) - matched} {largest:.6e}")
        say(f"{net}: {matched} top instance voltages differ from the simulator's by at most {1e6 * largest:.1f} uV")

        node_rows = []
        extents = {}
        for copy in copies:
            names = [node for node, _, _, _ in sinks[copy]]
            missing = [node for node in names if node not in volts]
            if missing:
                fail(f"{len(missing)} of the {copy} {net} sink nodes are not in the solution, {missing[0]} first")
            points = numpy.array([(x, y) for _, _, x, y in sinks[copy]])
            drops = numpy.abs(rail - numpy.array([volts[node] for node in names]))
            layers = sorted({layer for _, layer, _, _ in sinks[copy]})

            # Check the solve against the solver's own value for the copy
            if copy not in top_table:
                fail(f"{copy} is not in {arguments.top}/ir_{net}.csv")
            reference = abs(rail - top_table[copy][2])
            worst = float(drops.max())
            error = abs(worst / reference - 1) if reference > 0 else float("inf")
            if error > AGREEMENT:
                fail(f"{copy} {net}: the simulator's worst pin drop {1000 * worst:.3f} mV differs from "
                     f"the voltage file's {1000 * reference:.3f} mV by {100 * error:.2f}%, over "
                     f"{100 * AGREEMENT:.0f}%, so the deck or the node mapping is wrong")
            lines.append(f"check {copy} {net} {worst:.6e} {reference:.6e}")
            lines.append(f"pins {copy} {net} {len(names)} {float(drops.mean()):.6e} {worst:.6e} "
                         f"{currents[copy]:.6e} {','.join(layers)}")

            # Every pin must lie on the copy, or the placement is misread
            place = placement[copy]
            _, origin_x, origin_y, width, height = place
            outside = ((points[:, 0] < origin_x - 1e-3) | (points[:, 0] > origin_x + width + 1e-3)
                       | (points[:, 1] < origin_y - 1e-3) | (points[:, 1] > origin_y + height + 1e-3))
            if outside.any():
                fail(f"{int(outside.sum())} of the {copy} {net} sink nodes lie outside the copy")
            local = numpy.column_stack(to_partition(place, points[:, 0], points[:, 1]))
            extents[copy] = numpy.concatenate([local.min(axis=0), local.max(axis=0)])

            # Add the top's drop at the nearest pin to each clock cell's own
            own_table = read_voltages(f"{arguments.probe}/ir_{net}_{copy}.csv")
            absent = [cell for cell in clock_cells if cell not in own_table]
            if absent:
                fail(f"{len(absent)} clock cells are not in {arguments.probe}/ir_{net}_{copy}.csv, {absent[0]} first")
            cells = numpy.array([to_top(place, *own_table[cell][:2]) for cell in clock_cells])
            own = numpy.abs(rail - numpy.array([own_table[cell][2] for cell in clock_cells]))
            distance = numpy.hypot(cells[:, None, 0] - points[None, :, 0], cells[:, None, 1] - points[None, :, 1])
            nearest = distance.argmin(axis=1)
            top_drop = drops[nearest]
            total = top_drop + own
            index = int(total.argmax())
            lines.append(f"located {copy} {net} {total[index]:.6e} {top_drop[index]:.6e} {own[index]:.6e} "
                         f"{clock_cells[index]} {cells[index, 0]:.3f} {cells[index, 1]:.3f} "
                         f"{float(distance[numpy.arange(len(cells)), nearest].max()):.3f}")
            say(f"{net} {copy}: {len(names)} pins on {','.join(layers)}, worst {1000 * worst:.3f} mV against "
                f"{1000 * reference:.3f} mV in the voltage file; worst clock cell {clock_cells[index]} "
                f"{1000 * total[index]:.3f} mV ({1000 * top_drop[index]:.3f} top + {1000 * own[index]:.3f} own)")
            node_rows += [(copy, x, y, 1000 * drop) for (x, y), drop in zip(points, drops)]

        # Every copy must show the same pin extent inside the partition, or an orientation is misread
        first = copies[0]
        for copy in copies[1:]:
            if numpy.abs(extents[copy] - extents[first]).max() > 0.01:
                fail(f"the {net} pins of {copy} span {numpy.round(extents[copy], 3).tolist()} um in the partition, "
                     f"those of {first} {numpy.round(extents[first], 3).tolist()}, so a placement is misread")
        say(f"{net}: the pins of every copy span {numpy.round(extents[first], 3).tolist()} um in the partition")

        # Keep the pin drops for the map
        with open_or_fail(os.path.join(os.path.dirname(arguments.out), f"pins_{net}.csv"), "w") as out:
            out.write("Copy,X location,Y location,Drop mV\n")
            out.writelines(f"{copy},{x:.3f},{y:.3f},{drop:.4f}\n" for copy, x, y, drop in node_rows)

    with open_or_fail(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
