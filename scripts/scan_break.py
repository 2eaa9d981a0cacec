#!/usr/bin/env python3
# Netlist copy with a broken scan chain

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (SDFHx\d+_ASAP7_75t_(?:R|L|SL)) (\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def scan_input(flop):
    found = SCAN_INPUT.findall(flop.group(3))
    if len(found) != 1:
        sys.exit(f"scan_break: {flop.group(2)} has {len(found)} SI pins")
    return found[0].strip()


def rewire(text, flop, net):
    start, end = flop.span(3)
    return text[:start] + SCAN_INPUT.sub(f".SI({net})", flop.group(3)) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["tie", "swap"], default="tie",
                        help="tie the middle flop's SI low, or swap the SI nets of the flops at one and two thirds")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    # Find the scan flops in netlist order
    text = Path(args.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 3:
        sys.exit(f"scan_break: {len(flops)} scan flops in {args.netlist}, too few to break")
    print(f"scan_break: {len(flops)} scan flops in {args.netlist}")

    # Tie one scan input low
    if args.mode == "tie":
        flop = flops[len(flops) // 2]
        net = scan_input(flop)
        text = rewire(text, flop, "1'b0")
        print(f"scan_break: SI of {flop.group(2)} tied low, was {net}")

    # Swap two scan inputs, the later one first so that the earlier span stays put
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_net = scan_input(first)
        second_net = scan_input(second)
        if first_net == second_net:
            sys.exit(f"scan_break: {first.group(2)} and {second.group(2)} share the scan input {first_net}")
        text = rewire(text, second, first_net)
        text = rewire(text, first, second_net)
        print(f"scan_break: SI of {first.group(2)} ({first_net}) and {second.group(2)} ({second_net}) swapped")

    Path(args.out).write_text(text)
    print(f"scan_break: wrote {args.out}")


if __name__ == "__main__":
    main()
