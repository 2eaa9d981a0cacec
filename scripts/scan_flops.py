#!/usr/bin/env python3
# Scan flop count of a netlist hierarchy

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Count scan flops and submodule instances of each module
    modules = {}
    for netlist in args.netlists:
        for name, body in MODULE.findall(Path(netlist).read_text()):
            counts = {}
            for master, _ in INSTANCE.findall(body):
                counts[master] = counts.get(master, 0) + 1
            modules[name] = counts
    if args.top not in modules:
        sys.exit(f"scan_flops: no module {args.top} in {' '.join(args.netlists)}")

    # Add up the hierarchy below the top
    def total(name, depth=0):
        if depth > 16:
            sys.exit(f"scan_flops: hierarchy too deep at {name}")
        flops = 0
        for master, count in modules[name].items():
            if SCAN_FLOP.match(master):
                flops += count
            elif master in modules:
                below = total(master, depth + 1)
                print(f"scan_flops: {name} holds {count} x {master} of {below} scan flops", file=sys.stderr)
                flops += count * below
        return flops

    flops = total(args.top)
    if flops == 0:
        sys.exit(f"scan_flops: no scan flops in {args.top}")
    print(flops)


if __name__ == "__main__":
    main()
