#!/usr/bin/env python3
# What registers of a gate netlist load, with some registers held
import argparse
import glob
import gzip
import os
import random
import re
from collections import Counter

WIDTH = 64
MASK = (1 << WIDTH) - 1
REGISTER_CELLS = ("DFF", "SDF")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")):
        if "SEQ" in path or "DFF" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{(.*?)(?=\n  cell \(|\Z)", text, re.S):
            for pin in re.finditer(r"\n    pin \(\"?(\w+)\"?\) \{(.*?)\n    \}", cell.group(2), re.S):
                found = re.search(r"\bfunction : \"([^\"]+)\"", pin.group(2))
                if found and "direction : output" in pin.group(2):
                    expression = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


def register_bit(instance):
    name = instance.lstrip("\\").split("$")[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        self.driver = {}
        self.registers = {}
        self.assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            if cell.startswith(REGISTER_CELLS):
                self.registers[register_bit(name)] = pins
            elif cell in functions:
                for out in functions[cell]:
                    if out in pins:
                        self.driver[pins[out]] = (cell, pins, out)
        self.held = {}

    def hold(self, name, value):
        bits = [key for key in self.registers if key[0] == name]
        if not bits:
            raise SystemExit(f"no register {name}")
        for key in bits:
            self.set_output(key, MASK if (value >> key[1]) & 1 else 0, self.held)

    def set_output(self, key, value, into):
        pins = self.registers[key]
        if "QN" in pins:
            into[pins["QN"]] = MASK ^ value
        if "Q" in pins:
            into[pins["Q"]] = value

    def free_value(self, net):
        return random.Random(net).getrandbits(WIDTH)

    def evaluate(self, net, known):
        if net in known:
            return known[net]
        if net.startswith("1'"):
            value = MASK if net.endswith("1") else 0
        elif net in self.assigns:
            value = self.evaluate(self.assigns[net], known)
        elif net in self.driver:
            cell, pins, out = self.driver[net]
            expression = self.functions[cell][out]
            inputs = {pin: self.evaluate(other, known) for pin, other in pins.items()
                      if pin != out and re.search(rf"\b{pin}\b", expression)}
            value = eval(expression, {}, inputs) & MASK
        else:
            value = self.free_value(net)
        known[net] = value
        return value

    def cone_inputs(self, net, seen=None, free=None):
        seen = set() if seen is None else seen
        free = set() if free is None else free
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.assigns:
                stack.append(self.assigns[current])
            elif current in self.driver:
                cell, pins, out = self.driver[current]
                stack.extend(other for pin, other in pins.items() if pin != out)
            elif not current.startswith("1'"):
                free.add(current)
        return free


def main():
    parser = argparse.ArgumentParser(
        description="Show what the bits of a register load while other registers are held. Cell functions "
                    "come from the kit's slow Liberty files, and every other register output, port and macro "
                    "pin takes 64 random values.")
    parser.add_argument("netlist")
    parser.add_argument("--hold", action="append", default=[], help="REGISTER=VALUE, held at that value")
    parser.add_argument("--target", required=True, help="register whose load values are shown")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    print(f"reading the cell functions from {args.lib_dir}")
    netlist = Netlist(args.netlist, read_functions(args.lib_dir))
    for item in args.hold:
        name, value = item.split("=")
        netlist.hold(name, int(value, 0))
        print(f"holding {name} at {value}")
    names = {}
    for key, pins in netlist.registers.items():
        for pin in ("Q", "QN"):
            if pin in pins:
                names[pins[pin]] = (key, pin == "QN")

    # Find the inputs that each target bit depends on, and its table over them
    results = Counter()
    targets = sorted(key for key in netlist.registers if key[0] == args.target)
    print(f"{len(targets)} bits of {args.target}")
    for key in targets:
        load = netlist.registers[key]["D"]
        base = dict(netlist.held)
        reference = netlist.evaluate(load, dict(base))
        depends = []
        for net in sorted(netlist.cone_inputs(load) - set(base)):
            flipped = dict(base)
            flipped[net] = MASK ^ netlist.free_value(net)
            if netlist.evaluate(load, flipped) != reference:
                depends.append(net)
        labels = []
        for net in depends:
            if net in names:
                (name, index), inverted = names[net]
                labels.append(f"{name}[{'b' if index == key[1] else index}]")
            else:
                labels.append(net)
        if len(depends) > 4:
            results[f"depends on {len(depends)} inputs"] += 1
            continue
        ones = []
        for row in range(1 << len(depends)):
            known = dict(base)
            for position, net in enumerate(depends):
                level = MASK if (row >> position) & 1 else 0
                inverted = net in names and names[net][1]
                known[net] = MASK ^ level if inverted else level
            if netlist.evaluate(load, known) == MASK:
                ones.append(row)
        if not depends:
            text = "constant 1" if reference == MASK else "constant 0"
        elif len(depends) == 1:
            text = labels[0] if ones == [1] else "the complement of " + labels[0]
        elif ones == [(1 << len(depends)) - 1]:
            text = "AND of " + ", ".join(labels)
        elif ones == list(range(1, 1 << len(depends))):
            text = "OR of " + ", ".join(labels)
        else:
            text = f"rows {ones} of " + ", ".join(labels)
        results[text] += 1
    for text, count in results.most_common():
        print(f"{count:5d} bits load {text}")


if __name__ == "__main__":
    main()
