#!/usr/bin/env python3
"""Route cuts of the top's spine and channel"""

import argparse
import collections
import re

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path, sizes):
    units = 1000.0
    cells = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
                    if match:
                        width, height = sizes.get(match.group(2), (0.0, 0.0))
                        if match.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        cells[match.group(1)] = (match.group(2), x, y, x + width, y + height)
                elif section == "PINS":
                    match = re.match(r"\s*- (\S+) .*DIRECTION (\S+)", text, re.S)
                    if match:
                        ports[match.group(1)] = match.group(2)
                elif section == "NETS":
                    match = re.match(r"\s*- (\S+)", text)
                    if match and "USE POWER" not in text and "USE GROUND" not in text:
                        pins = re.findall(r"\( (\S+) (\S+) \)", text)
                        nets[match.group(1)] = (pins, "USE CLOCK" in text)
    return cells, ports, nets


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                box = [int(value) / 1000.0 for value in words[:4]]
                guides[net].append((*box, words[4]))
    return guides


class Design:
    def __init__(self, cells, ports, nets, directions, partition):
        self.cells = cells
        self.nets = nets
        self.partition = partition
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (pins, clock) in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    output = ports.get(pin) == "INPUT"
                else:
                    output = directions[cells[inst][0]].get(pin) == "OUTPUT" if inst in cells else False
                if output:
                    self.drivers[name] = (inst, pin)
                    if inst != "PIN":
                        self.outputs[inst].append(name)
                else:
                    self.loads[name].append((inst, pin))
                    if inst != "PIN":
                        self.inputs[inst].append(name)

    def endpoint(self, inst):
        if inst == "PIN" or inst not in self.cells:
            return True
        master = self.cells[inst][0]
        return master == self.partition or bool(REGISTER.match(master)) or "." in inst.replace("\\", "")

    def trace(self, net, forward, depth=12):
        found = set()
        seen = set()
        front = [net]
        for _ in range(depth):
            following = []
            for name in front:
                if name in seen or name not in self.nets or self.nets[name][1]:
                    continue
                seen.add(name)
                steps = self.loads[name] if forward else [self.drivers.get(name, (None, None))]
                for inst, pin in steps:
                    if inst is None:
                        continue
                    if self.endpoint(inst):
                        found.add(module(inst, pin, self.cells, self.partition))
                    else:
                        following += self.outputs[inst] if forward else self.inputs[inst]
            front = following
        return found


def module(inst, pin, cells, partition):
    if inst == "PIN":
        return "port " + re.sub(r"\[.*", "", pin)
    if cells[inst][0] == partition:
        return inst
    return re.split(r"[./]", inst.replace("\\", ""))[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", default="apus_probe")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    cells, ports, nets = read_def(args.def_file, sizes)
    guides = read_guides(args.guides)
    design = Design(cells, ports, nets, directions, args.partition)

    # Find the spine and the channel from the partitions
    boxes = [box[1:] for box in cells.values() if box[0] == args.partition]
    if len(boxes) != 4:
        raise SystemExit(f"expected 4 partitions, found {len(boxes)}")
    spine_low = max(box[2] for box in boxes if box[0] < 1.0)
    spine_high = min(box[0] for box in boxes if box[0] > 1.0)
    channel_low = min(box[3] for box in boxes if box[1] < 1.0)
    channel_high = max(box[1] for box in boxes)
    print(f"spine with its halos x {spine_low:.3f} to {spine_high:.3f} um, channel y {channel_low:.3f} to {channel_high:.3f} um")

    def region(x, y):
        if spine_low <= x <= spine_high:
            return "spine"
        if channel_low < y < channel_high:
            return "east channel" if x > spine_high else "west channel"
        return "elsewhere"

    # Report the cells and their density in each window
    macros = [box[1:] for box in cells.values() if box[0] in sizes and sizes[box[0]][0] > 10.0]
    windows = [
        ("spine 25 um below the channel", spine_low, spine_high, channel_low - 25.0, channel_low),
        ("spine beside the channel", spine_low, spine_high, channel_low, channel_high),
        ("spine 25 um above the channel", spine_low, spine_high, channel_high, channel_high + 25.0),
        ("east channel", spine_high, 1e9, channel_low, channel_high),
        ("west channel", 0.0, spine_low, channel_low, channel_high),
    ]
    for label, x_low, x_high, y_low, y_high in windows:
        area = 0.0
        count = collections.Counter()
        for name, (master, x0, y0, x1, y1) in cells.items():
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            if x1 - x0 < 10.0 and x_low <= centre_x < x_high and y_low <= centre_y < y_high:
                area += (x1 - x0) * (y1 - y0)
                count[module(name, "", cells, args.partition) if "." in name else re.sub(r"\d+$", "", name) or "logic"] += 1
        free = (min(x_high, 1e4) - x_low) * (y_high - y_low)
        if x_high > 1e4:
            free = (max(box[2] for box in boxes) - x_low) * (y_high - y_low)
        for x0, y0, x1, y1 in macros:
            free -= max(0.0, min(x_high, x1) - max(x_low, x0)) * max(0.0, min(y_high, y1) - max(y_low, y0))
        names = ", ".join(f"{name.strip('_') or 'logic'} {value}" for name, value in count.most_common(6))
        print(f"{label}: {sum(count.values())} cells, {area:.1f} of {free:.1f} um2 ({100 * area / free:.1f}%): {names}")

    # Count the nets whose guides cross each cut, by layer and by the registers they join
    cuts = [
        ("east mouth", "x", spine_high + 0.3, channel_low, channel_high),
        ("west mouth", "x", spine_low - 0.3, channel_low, channel_high),
        ("spine 10 um below the channel", "y", channel_low - 10.0, spine_low, spine_high),
        ("spine 10 um above the channel", "y", channel_high + 10.0, spine_low, spine_high),
    ]
    for label, axis, position, low, high in cuts:
        layers = HORIZONTAL if axis == "x" else VERTICAL
        crossing = collections.defaultdict(set)
        for net, boxes_of_net in guides.items():
            for x0, y0, x1, y1, layer in boxes_of_net:
                if layer not in layers:
                    continue
                if axis == "x" and x0 < position < x1 and y0 < high and y1 > low and x1 - x0 > 0.6:
                    crossing[net].add(layer)
                if axis == "y" and y0 < position < y1 and x0 < high and x1 > low and y1 - y0 > 0.6:
                    crossing[net].add(layer)
        by_layer = collections.Counter(layer for found in crossing.values() for layer in found)
        pairs = collections.Counter()
        places = collections.Counter()
        for net in crossing:
            if net in nets and nets[net][1]:
                pairs["clock"] += 1
            else:
                sources = sorted(design.trace(net, False)) or ["?"]
                sinks = sorted(design.trace(net, True)) or ["?"]
                pairs[f"{sources[0]} to {sinks[0]}"] += 1
            ends = set()
            for inst, _ in nets.get(net, ([], False))[0]:
                if inst == "PIN":
                    ends.add("port")
                elif cells[inst][0] == args.partition:
                    ends.add(inst)
                else:
                    master, x0, y0, x1, y1 = cells[inst]
                    ends.add(region((x0 + x1) / 2, (y0 + y1) / 2))
            places[" and ".join(sorted(ends))] += 1
        print(f"{label} ({axis} {position:.3f} um): {len(crossing)} nets, "
              + ", ".join(f"{layer} {by_layer[layer]}" for layer in layers))
        for name, value in pairs.most_common(args.top):
            print(f"  {value:5d}  {name}")
        print("  ends:")
        for name, value in places.most_common(args.top // 2):
            print(f"  {value:5d}  {name}")


if __name__ == "__main__":
    main()
