#!/usr/bin/env python3
# Coupled drop solve of the top and its four partitions

import argparse
import csv
import os
import re
import sys
import time

import numpy

from ir_place import read_placement, to_top

NETS = ("VDD", "VSS")
NODE = re.compile(r"^(?:ITerm)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$", re.IGNORECASE)
SINK = re.compile(r"^\* Sink for (\S+)/(\S+)$")
CONTROL = (".control", "op", "set wr_vecnames", "set wr_singlescale", "wrdata {solution} all", ".endc")
STRAP_LAYER = "M6"
COINCIDENT_OHMS = 1e-6
AGREEMENT = 0.01
KCL_LIMIT = 1e-3
STARTED = time.monotonic()


def fail(message):
    print(f"ir_coupled: error: {message}", file=sys.stderr)
    sys.exit(2)


def say(message):
    print(f"ir_coupled: [{time.monotonic() - STARTED:6.1f} s] {message}", flush=True)


def open_or_fail(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot open {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def node_point(name, where):
    match = NODE.match(name)
    if not match:
        fail(f"unparsed node name {name} in {where}")
    return match.group(1).upper(), int(match.group(2)), int(match.group(3))


# Read a grid deck: resistors, sinks by instance, sources
class Deck:
    def __init__(self, path, net):
        self.path = path
        self.resistors = []
        self.sinks = {}
        self.sources = []
        owner = None
        with open_or_fail(path) as stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("*"):
                    match = SINK.match(line.strip())
                    owner = None
                    if match:
                        if match.group(2) != net:
                            fail(f"{path}:{number} is a sink of {match.group(2)}, not {net}")
                        owner = plain(match.group(1))
                    continue
                words = line.split()
                if not words:
                    continue
                kind = words[0][0].upper()
                if kind == "R":
                    if len(words) != 4 or not words[3].startswith("R="):
                        fail(f"unparsed resistor {path}:{number}: {line.strip()}")
                    self.resistors.append((words[1], words[2], float(words[3][2:])))
                elif kind == "I":
                    if owner is None or len(words) != 5 or words[3] != "DC":
                        fail(f"unparsed sink {path}:{number}: {line.strip()}")
                    node = words[1] if words[2] == "0" else words[2]
                    self.sinks.setdefault(owner, []).append((node, float(words[4]), words[2] == "0"))
                    if "0" not in words[1:3]:
                        fail(f"sink {path}:{number} is not tied to ground")
                    owner = None
                elif kind == "V":
                    if len(words) != 5 or words[2] != "0" or words[3] != "DC":
                        fail(f"unparsed source {path}:{number}: {line.strip()}")
                    self.sources.append((words[1], float(words[4])))
                elif kind == ".":
                    continue
                else:
                    fail(f"unparsed line {path}:{number}: {line.strip()}")
        if not self.resistors or not self.sinks or not self.sources:
            fail(f"{path} lacks resistors, sinks or sources")

    def current(self, names=None):
        return sum(value for name, nodes in self.sinks.items() if names is None or name in names
                   for _, value, _ in nodes)


def ohms_per_micron(pieces, where):
    values = [ohms * 1000 / length for length, ohms in pieces if length > 0]
    if not values:
        fail(f"no {STRAP_LAYER} strap pieces in {where}")
    values = numpy.array(values)
    if values.max() / values.min() - 1 > AGREEMENT:
        fail(f"the {STRAP_LAYER} pieces of {where} range from {values.min():.4f} to {values.max():.4f} ohm/um")
    return float(numpy.median(values))


# Join the top's network and each copy's own network at the copies' supply pins
def join_command(arguments):
    net = arguments.net
    rail = arguments.supply if net == "VDD" else 0.0
    placement = read_placement(f"{arguments.top}/placement.txt", fail, 1000)
    copies = sorted(placement)
    top = Deck(f"{arguments.top}/pg_{net}.sp", net)
    say(f"read the top's {net} network: {len(top.resistors)} resistors, {len(top.sinks)} sinks, "
        f"{len(top.sources)} sources")
    if any(abs(volts - rail) > 1e-6 for _, volts in top.sources):
        fail(f"the top's {net} network is not fed at {rail} V")

    top_strap_nodes = {}
    for first, second, _ in top.resistors:
        for name in (first, second):
            if name not in top_strap_nodes:
                layer, x, y = node_point(name, top.path)
                if layer == STRAP_LAYER:
                    top_strap_nodes[name] = (x, y)

    out_lines = [f"* Coupled {net} network of the top and its partitions, joined at the partitions' supply pins",
                 f"* written by scripts/ir_coupled.py from {arguments.top} and {arguments.probe}", ""]
    dropped_top = set()
    chain_edits = []
    total_sink = 0.0
    counts = {"resistors": 0, "sinks": 0}
    partition_lines = []
    tie_report = []

    for index, copy in enumerate(copies):
        place = placement[copy]
        probe = Deck(f"{arguments.probe}/pg_{net}_{copy}.sp", net)
        prefix = f"p{index}_"
        if any(abs(volts - rail) > 1e-6 for _, volts in probe.sources):
            fail(f"the {copy} {net} network is not fed at {rail} V")

        # The copy's current at the top must be what its own network draws
        if copy not in top.sinks:
            fail(f"the top's {net} network has no sink for {copy}")
        at_top = sum(value for _, value, _ in top.sinks[copy])
        own = probe.current()
        if abs(at_top / own - 1) > AGREEMENT:
            fail(f"{copy} draws {1000 * at_top:.3f} mA at the top but {1000 * own:.3f} mA in its own network")

        # Strap lines of the copy: the y of every pin node, in the top's units
        pin_points = [node_point(node, probe.path) for node, _ in probe.sources]
        if {layer for layer, _, _ in pin_points} != {STRAP_LAYER}:
            fail(f"the {copy} {net} network is fed on {sorted({layer for layer, _, _ in pin_points})}, "
                 f"not on {STRAP_LAYER} alone")
        strap_ys = {to_top(place, 0, y)[1] for _, _, y in pin_points}

        # Partition M6 pieces are rebuilt with the top's pin nodes below
        probe_points = {}
        probe_pieces = []
        for first, second, ohms in probe.resistors:
            a, b = node_point(first, probe.path), node_point(second, probe.path)
            for point, name in ((a, first), (b, second)):
                if point[0] == STRAP_LAYER:
                    top_x, top_y = to_top(place, point[1], point[2])
                    if top_y not in strap_ys:
                        fail(f"{copy} node {name} lies on no supply pin of {net}")
                    probe_points[prefix + name] = (top_x, top_y)
            if a[0] == STRAP_LAYER and b[0] == STRAP_LAYER:
                if a[2] != b[2]:
                    fail(f"{copy} strap piece {first} to {second} is not along x")
                probe_pieces.append((abs(a[1] - b[1]), ohms))
                continue
            partition_lines.append(f"R{prefix}{counts['resistors']} {prefix}{first} {prefix}{second} R={ohms:.6e}")
            counts["resistors"] += 1
        for name, nodes in probe.sinks.items():
            for node, value, to_ground in nodes:
                ends = f"{prefix}{node} 0" if to_ground else f"0 {prefix}{node}"
                partition_lines.append(f"* Sink for {copy}/{name}/{net}")
                partition_lines.append(f"I{prefix}{counts['sinks']} {ends} DC {value:.6e}")
                counts["sinks"] += 1
                total_sink += value
        probe_rho = ohms_per_micron(probe_pieces, f"the {copy} {net} network")

        # The top's nodes on the copy's pins, and the pieces that draw the pin shapes at the top
        _, origin_x, origin_y, width, height = place
        top_points = {}
        for name, (x, y) in top_strap_nodes.items():
            if origin_x < x < origin_x + width and origin_y < y < origin_y + height:
                if y not in strap_ys:
                    fail(f"top node {name} lies inside {copy} but on none of its {net} pins")
                top_points[name] = (x, y)
        for node, _, _ in top.sinks[copy]:
            if node not in top_points:
                fail(f"{copy} sink node {node} of the top lies on no supply pin")
        top_pieces = []
        via_count = 0
        for number, (first, second, ohms) in enumerate(top.resistors):
            on_first, on_second = first in top_points, second in top_points
            if on_first and on_second:
                a, b = top_points[first], top_points[second]
                if a[1] != b[1]:
                    fail(f"top piece {first} to {second} on {copy} is not along x")
                top_pieces.append((abs(a[0] - b[0]), ohms))
                dropped_top.add(number)
            elif on_first or on_second:
                other = second if on_first else first
                if other in top_strap_nodes:
                    fail(f"top piece {first} to {second} joins a pin of {copy} to another {STRAP_LAYER} shape")
                via_count += 1
        top_rho = ohms_per_micron(top_pieces, f"the top's pins of {copy}")
        if abs(top_rho / probe_rho - 1) > AGREEMENT:
            fail(f"the {STRAP_LAYER} pins of {copy} are {top_rho:.4f} ohm/um at the top and {probe_rho:.4f} "
                 f"in the partition")

        # Rebuild each pin as one chain through the nodes of both networks
        by_strap = {}
        for name, (x, y) in list(top_points.items()) + list(probe_points.items()):
            by_strap.setdefault(y, []).append((x, name))
        spans = []
        for y, points in sorted(by_strap.items()):
            points.sort()
            names = {name for _, name in points}
            if not any(name.startswith(prefix) for name in names) or all(name.startswith(prefix) for name in names):
                fail(f"pin of {copy} at y {y / 1000:.3f} um holds nodes of one network only")
            for (x_a, a), (x_b, b) in zip(points, points[1:]):
                chain_edits.append((a, b, max(COINCIDENT_OHMS, probe_rho * (x_b - x_a) / 1000)))
            spans.append((points[0][0] - origin_x, points[-1][0] - origin_x))
        if len(by_strap) != len(strap_ys):
            fail(f"{copy} has {len(strap_ys)} pins of {net} but only {len(by_strap)} hold nodes")
        tie_report.append(f"{copy}: {len(strap_ys)} pins, {len(probe_points)} partition and {len(top_points)} top "
                          f"nodes on them, {via_count} vias up from them, {probe_rho:.4f} ohm/um")
        say(f"{net} {copy}: {tie_report[-1]}")

    # Write the joined deck, top first
    others = [name for name in top.sinks if name not in placement]
    with open_or_fail(arguments.out, "w") as out:
        out.write("\n".join(out_lines) + "\n* Top network\n")
        for number, (first, second, ohms) in enumerate(top.resistors):
            if number not in dropped_top:
                out.write(f"R{number} {first} {second} R={ohms:.6e}\n")
        out.write("* Partition networks\n")
        out.write("\n".join(partition_lines) + "\n")
        out.write("* Supply pins of the partitions, one chain a pin\n")
        for number, (first, second, ohms) in enumerate(chain_edits):
            out.write(f"Rpin{number} {first} {second} R={ohms:.6e}\n")
        out.write("* Top sinks\n")
        for number, name in enumerate(others):
            for part, (node, value, to_ground) in enumerate(top.sinks[name]):
                ends = f"{node} 0" if to_ground else f"0 {node}"
                out.write(f"* Sink for {name}/{net}\nIt{number}_{part} {ends} DC {value:.6e}\n")
                total_sink += value
        out.write("* Sources\n")
        for number, (node, volts) in enumerate(top.sources):
            out.write(f"V{number} {node} 0 DC {volts:.6f}\n")
        out.write(".OPTION NUMDGT=6 KLU\n")
        out.write("\n".join(step.format(solution=arguments.solution) for step in CONTROL) + "\n.END\n")

    # Size of the joined network, checked before the simulator is started
    resistors = len(top.resistors) - len(dropped_top) + counts["resistors"] + len(chain_edits)
    nodes = set()
    with open_or_fail(arguments.out) as stream:
        for line in stream:
            if line[0] in "RIV":
                words = line.split()
                nodes.update(words[1:3])
    nodes.discard("0")
    sinks = counts["sinks"] + sum(len(top.sinks[name]) for name in others)
    with open_or_fail(arguments.size, "w") as out:
        out.write(f"size {net} {len(nodes)} {resistors} {sinks} {len(top.sources)} {total_sink:.6e}\n")
    say(f"{net}: wrote {arguments.out}, {len(nodes)} nodes, {resistors} resistors, {sinks} sinks, "
        f"{len(top.sources)} sources, {1000 * total_sink:.2f} mA")
    if len(nodes) > arguments.most_nodes:
        fail(f"the joined {net} network has {len(nodes)} nodes, over the {arguments.most_nodes} allowed")


# Read the node voltages and source currents that the simulator wrote
def read_solution(path):
    with open_or_fail(path) as stream:
        names = stream.readline().split()
        values = stream.readline().split()
        if stream.readline().strip():
            fail(f"{path} holds more than one operating point")
    if not names or len(values) != len(names):
        fail(f"{path} has {len(names)} names and {len(values)} values")
    try:
        numbers = numpy.array(values, dtype=float)
    except ValueError:
        fail(f"unparsed values in {path}")
    volts, currents = {}, 0.0
    for name, value in zip(names, numbers):
        key = name.lower()
        if key.endswith("#branch"):
            currents += value
        elif volts.setdefault(key, value) != value:
            fail(f"{path} gives {name} two values")
    return volts, currents


def read_voltage_file(path):
    table = {}
    with open_or_fail(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {','.join(row)}")
            table[plain(row[0])] = (row[1], row[2], float(row[3]), float(row[4]))
    return table


def read_layout(path):
    die, macros, clocks = None, [], []
    with open_or_fail(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words and words[0] == "macro":
                macros.append((words[1], words[2], [float(value) for value in words[3:7]]))
            elif words and words[0] == "clock":
                clocks.append(plain(words[1]))
    if die is None or not clocks:
        fail(f"{path} lists no die or no clock cells")
    return die, macros, clocks


# Drop at every instance from its own sink nodes, or from the node at its supply pin
def instance_drops(table, sinks, volts, rail, prefix, where):
    drops, missing = {}, []
    for name, (_, _, x, y) in table.items():
        nodes = [node.lower() for node, _, _ in sinks.get(name, [])]
        if not nodes:
            nodes = [f"itermnode_m1_{round(1000 * x)}_{round(1000 * y)}"]
        values = [volts[prefix + node] for node in nodes if prefix + node in volts]
        if len(values) != len(nodes) and sinks.get(name):
            fail(f"{where}: {len(nodes) - len(values)} sink nodes of {name} are not in the solution")
        if values:
            drops[name] = max(abs(rail - value) for value in values)
        else:
            missing.append(name)
    return drops, missing


def report_command(arguments):
    placement = read_placement(f"{arguments.top}/placement.txt", fail, 1000)
    copies = sorted(placement)
    die, top_macros, top_clocks = read_layout(f"{arguments.top}/layout.txt")
    probe_die, probe_macros, probe_clocks = read_layout(f"{arguments.probe}/layout.txt")
    supply = arguments.supply
    lines, rows = [], []
    os.makedirs(arguments.out_dir, exist_ok=True)
    stackup = {}
    if arguments.stackup:
        with open_or_fail(arguments.stackup) as stream:
            for line in stream:
                words = line.split()
                if words and words[0] == "located":
                    stackup[(words[1], words[2])] = (float(words[3]), words[6])

    for net in NETS:
        rail = supply if net == "VDD" else 0.0
        start = time.monotonic()
        volts, source_current = read_solution(f"{arguments.solved}/coupled_{net}.txt")
        top = Deck(f"{arguments.top}/pg_{net}.sp", net)
        sink_current = sum(value for name, nodes in top.sinks.items() if name not in placement
                           for _, value, _ in nodes)
        probes = {copy: Deck(f"{arguments.probe}/pg_{net}_{copy}.sp", net) for copy in copies}
        sink_current += sum(deck.current() for deck in probes.values())
        say(f"{net}: read {len(volts)} node voltages and the decks in {time.monotonic() - start:.1f} s")

        # The sources must deliver what the sinks draw, or the solution belongs to other decks
        error = abs(abs(source_current) / sink_current - 1)
        if error > KCL_LIMIT:
            fail(f"{net}: the sources deliver {1000 * abs(source_current):.3f} mA but the decks' sinks draw "
                 f"{1000 * sink_current:.3f} mA, {100 * error:.2f}% apart, so the solution belongs to other decks")
        lines.append(f"kcl {net} {abs(source_current):.6e} {sink_current:.6e}")

        # Drops of the top's own instances and of every copy's
        top_table = read_voltage_file(f"{arguments.top}/ir_{net}.csv")
        for copy in copies:
            top_table.pop(copy, None)
        top_drops, top_missing = instance_drops(top_table, top.sinks, volts, rail, "", f"top {net}")
        level_drops = {"top": top_drops}
        missing = {"top": top_missing}
        probe_tables = {}
        for index, copy in enumerate(copies):
            probe_tables[copy] = read_voltage_file(f"{arguments.probe}/ir_{net}_{copy}.csv")
            level_drops[copy], missing[copy] = instance_drops(probe_tables[copy], probes[copy].sinks, volts, rail,
                                                              f"p{index}_", f"{copy} {net}")
        for level, names in missing.items():
            clocks = top_clocks if level == "top" else probe_clocks
            absent = [name for name in clocks if plain(name) in names]
            if absent:
                fail(f"{net} {level}: {len(absent)} clock cells have no node in the solution, {absent[0]} first")
            lines.append(f"unmapped {net} {level} {len(names)}")

        worst_node = max(volts.items(), key=lambda item: abs(rail - item[1]))
        lines.append(f"node {net} {abs(rail - worst_node[1]):.6e} {worst_node[0]}")
        for level, drops in level_drops.items():
            name = max(drops, key=drops.get)
            lines.append(f"level {net} {level} {drops[name]:.6e} {name} {len(drops)}")
            clocks = [plain(cell) for cell in (top_clocks if level == "top" else probe_clocks)]
            absent = [cell for cell in clocks if cell not in drops]
            if absent:
                fail(f"{net} {level}: {len(absent)} clock cells are not in the voltage file, {absent[0]} first")
            ranked = sorted(clocks, key=lambda cell: -drops[cell])
            cell = ranked[0]
            table = top_table if level == "top" else probe_tables[level]
            x, y = table[cell][2], table[cell][3]
            if level != "top":
                x, y = (value / 1000 for value in to_top(placement[level], 1000 * x, 1000 * y))
            lines.append(f"clock {net} {level} {drops[cell]:.6e} {cell} {x:.3f} {y:.3f} {len(clocks)}")
            if level in placement and (level, net) in stackup:
                lines.append(f"stackup {net} {level} {stackup[(level, net)][0]:.6e} {stackup[(level, net)][1]}")
            for rank, name in enumerate(ranked[:arguments.rank], 1):
                table_x, table_y = table[name][2], table[name][3]
                rows.append((net, level, rank, name, table_x, table_y, drops[name]))

        # Voltage files of the whole chip and of the worst copy, for the maps
        with open_or_fail(f"{arguments.out_dir}/chip_{net}.csv", "w") as out:
            out.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for name, drop in top_drops.items():
                terminal, layer, x, y = top_table[name]
                out.write(f"{name},{terminal},{layer},{x:.4f},{y:.4f},{rail - drop if net == 'VDD' else drop:.6f}\n")
            for copy in copies:
                for name, drop in level_drops[copy].items():
                    terminal, layer, x, y = probe_tables[copy][name]
                    x, y = (value / 1000 for value in to_top(placement[copy], round(1000 * x), round(1000 * y)))
                    out.write(f"{copy}/{name},{terminal},{layer},{x:.4f},{y:.4f},"
                              f"{rail - drop if net == 'VDD' else drop:.6f}\n")
        worst_copy = max(copies, key=lambda copy: max(level_drops[copy].values()))
        with open_or_fail(f"{arguments.out_dir}/probe_{net}.csv", "w") as out:
            out.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for name, drop in level_drops[worst_copy].items():
                terminal, layer, x, y = probe_tables[worst_copy][name]
                out.write(f"{name},{terminal},{layer},{x:.4f},{y:.4f},{rail - drop if net == 'VDD' else drop:.6f}\n")
        lines.append(f"mapped {net} {worst_copy}")
        say(f"{net}: worst {1000 * max(max(drops.values()) for drops in level_drops.values()):.3f} mV, "
            f"worst copy {worst_copy}")

    # Outlines and clock cells of the whole chip for its maps
    with open_or_fail(f"{arguments.out_dir}/chip_layout.txt", "w") as out:
        out.write(f"die {' '.join(f'{value:.3f}' for value in die)}\n")
        for name, master, box in top_macros:
            if name not in placement:
                out.write(f"macro {plain(name)} {master} {' '.join(f'{value:.3f}' for value in box)}\n")
        for copy in copies:
            for name, master, box in probe_macros:
                corners = [to_top(placement[copy], round(1000 * box[0]), round(1000 * box[1])),
                           to_top(placement[copy], round(1000 * box[2]), round(1000 * box[3]))]
                low_x, high_x = sorted(point[0] / 1000 for point in corners)
                low_y, high_y = sorted(point[1] / 1000 for point in corners)
                out.write(f"macro {copy}/{plain(name)} {master} {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f}\n")
        out.writelines(f"clock {name}\n" for name in top_clocks)
        out.writelines(f"clock {copy}/{name}\n" for copy in copies for name in probe_clocks)
    with open_or_fail(f"{arguments.out_dir}/probe_layout.txt", "w") as out:
        out.write(f"die {' '.join(f'{value:.3f}' for value in probe_die)}\n")
        for name, master, box in probe_macros:
            out.write(f"macro {plain(name)} {master} {' '.join(f'{value:.3f}' for value in box)}\n")
        out.writelines(f"clock {name}\n" for name in probe_clocks)
    with open_or_fail(f"{arguments.out_dir}/clock_cells.tsv", "w") as out:
        out.write("net\tlevel\trank\tcell\tx_um\ty_um\tdrop_v\n")
        out.writelines(f"{net}\t{level}\t{rank}\t{name}\t{x:.3f}\t{y:.3f}\t{drop:.6e}\n"
                       for net, level, rank, name, x, y, drop in rows)
    with open_or_fail(f"{arguments.out_dir}/coupled.txt", "w") as out:
        out.write(f"supply_v {supply}\nscale {arguments.scale}\n" + "\n".join(lines) + "\n")
    say(f"wrote {arguments.out_dir}/coupled.txt")


# Rank the clock cells of both runs as a document table
def table_command(arguments):
    runs = {}
    for scale, path in (("1x", arguments.plain), ("1.25x", arguments.scaled)):
        with open_or_fail(path) as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            runs[scale] = [row for row in rows]
        if not runs[scale]:
            fail(f"{path} ranks no clock cells")
    supply = arguments.supply
    title = arguments.title
    lines = [f".. Generated by scripts/ir_coupled.py table (make ir-maps) from {arguments.plain}",
             f"   and {arguments.scaled}; do not edit.", "", title, "=" * len(title), "",
             f"Static drop at the {arguments.rank} worst clock buffers and clock gates of each rail, level and "
             f"partition copy, from the solve of the top's supply network joined with the networks of the four "
             f"partitions (run {arguments.run}, typical corner, {supply} V{arguments.activity}). The limit is 1.6% at 1x and 2% at "
             f"1.25 times virus power. Places are in the top's coordinates for the top's cells and in the "
             f"partition's for the copies' cells.", ""]
    for net in NETS:
        heading = f"{net}"
        lines += [heading, "-" * len(heading), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - Level", "     - Rank", "     - Cell", "     - Place (um)", "     - Drop at 1x",
                  "     - Drop at 1.25x"]
        scaled = {(row["level"], row["cell"]): float(row["drop_v"]) for row in runs["1.25x"] if row["net"] == net}
        for row in runs["1x"]:
            if row["net"] != net or int(row["rank"]) > arguments.rank:
                continue
            drop = float(row["drop_v"])
            other = scaled.get((row["level"], row["cell"]))
            if other is None:
                fail(f"{row['cell']} of {row['level']} is ranked at 1x but not at 1.25x")
            lines += [f"   * - ``{row['level']}``", f"     - {row['rank']}", f"     - ``{row['cell']}``",
                      f"     - {float(row['x_um']):.2f}, {float(row['y_um']):.2f}",
                      f"     - {1000 * drop:.2f} mV ({100 * drop / supply:.3f}%)",
                      f"     - {1000 * other:.2f} mV ({100 * other / supply:.3f}%)"]
        lines.append("")
    with open_or_fail(arguments.out, "w") as out:
        out.write("\n".join(lines))
    say(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="coupled drop solve of the top and its four partitions")
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("join", help="join the top's network and the copies' networks")
    join.add_argument("--top", required=True, help="top run folder with its deck and placement")
    join.add_argument("--probe", required=True, help="partition run folder with each copy's deck")
    join.add_argument("--net", required=True, choices=NETS)
    join.add_argument("--supply", type=float, required=True)
    join.add_argument("--solution", required=True, help="file that the simulator writes the solution to")
    join.add_argument("--most-nodes", type=int, required=True)
    join.add_argument("--size", required=True, help="file for the size of the joined network")
    join.add_argument("--out", required=True)
    report = commands.add_parser("report", help="drops of the coupled solve")
    report.add_argument("--top", required=True)
    report.add_argument("--probe", required=True)
    report.add_argument("--solved", required=True, help="folder with the simulator's solutions")
    report.add_argument("--stackup", help="the nearest-pin stack-up of the same scale, for comparison")
    report.add_argument("--supply", type=float, required=True)
    report.add_argument("--scale", type=float, required=True)
    report.add_argument("--rank", type=int, default=5)
    report.add_argument("--out-dir", required=True)
    table = commands.add_parser("table", help="document table of the worst clock cells")
    table.add_argument("--plain", required=True)
    table.add_argument("--scaled", required=True)
    table.add_argument("--supply", type=float, required=True)
    table.add_argument("--rank", type=int, default=3)
    table.add_argument("--run", required=True)
    table.add_argument("--title", default="Worst clock cells of the coupled drop solve")
    table.add_argument("--activity", default="", help="words on the activity, after the supply")
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"join": join_command, "report": report_command, "table": table_command}[arguments.command](arguments)


if __name__ == "__main__":
    main()
