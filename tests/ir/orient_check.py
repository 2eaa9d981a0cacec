#!/usr/bin/env python3
# Partition orientations in the coupled drop solve

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from ir_place import ORIENTATIONS, to_partition, to_top  # noqa: E402

# Small partition with two VDD pins on M6, placed once in every orientation about a central bump
WIDTH, HEIGHT = 10000, 8000
PIN_YS = (1000, 5000)
PARTITION_XS = (1000, 3000, 5000, 7000, 9000)
TOP_XS = (2000, 4000, 6000, 8000)
CELLS = {"ITermNode_M1_2000_2000": (1000, 2.0e-3), "ITermNode_M1_8000_6000": (5000, 1.0e-3)}
OHMS_PER_UM = 0.5
VIA_OHMS = 0.2
SUPPLY = 0.7
TOP_WIDTH, TOP_HEIGHT = 30000, 24000
BUMP = "Node_M9_15000_12000"
PLACES = {"u_probe0": ("MX", 0, 16000), "u_probe1": ("R180", 20000, 16000),
          "u_probe2": ("R0", 0, 0), "u_probe3": ("MY", 20000, 0)}


def say(message):
    print(f"orient check: {message}", flush=True)


def fail(message):
    print(f"orient check: FAIL {message}", flush=True)
    sys.exit(1)


def node(layer, x, y):
    return f"Node_{layer}_{round(x)}_{round(y)}"


# Write the partition's own network, fed at its pins
def write_partition(path):
    lines = ["* Netlist for VDD", "* Resistive network"]
    count = 0
    for y in PIN_YS:
        for a, b in zip(PARTITION_XS, PARTITION_XS[1:]):
            lines.append(f"R{count} {node('M6', a, y)} {node('M6', b, y)} R={OHMS_PER_UM * (b - a) / 1000:.6e}")
            count += 1
    for name, (pin_y, _) in CELLS.items():
        x, y = (int(value) for value in name.split("_")[2:])
        for pin_x in PARTITION_XS[:2] if x < WIDTH / 2 else PARTITION_XS[-2:]:
            lines.append(f"R{count} {name} {node('M6', pin_x, pin_y)} R={1.0 + abs(pin_x - x) / 1000:.6e}")
            count += 1
    for number, (name, (_, amps)) in enumerate(CELLS.items()):
        lines += [f"* Sink for cell{number}/VDD", f"I{number} {name} 0 DC {amps:.6e}"]
    for number, (x, y) in enumerate((x, y) for y in PIN_YS for x in PARTITION_XS):
        lines.append(f"V{number} {node('M6', x, y)} 0 DC {SUPPLY:.6f}")
    with open(path, "w") as out:
        out.write("\n".join(lines + [".END"]) + "\n")


# Write the top's network: each copy's pins, M7 above them and a path to the bump by distance
def write_top(path, places):
    lines = ["* Netlist for VDD", "* Resistive network"]
    sinks = []
    count = 0
    total = sum(amps for _, amps in CELLS.values())
    for copy, (orient, x0, y0) in sorted(places.items()):
        place = (orient, x0, y0, WIDTH, HEIGHT)
        pins = []
        for y in PIN_YS:
            row = sorted(to_top(place, x, y) for x in TOP_XS)
            pins += row
            for (ax, ay), (bx, by) in zip(row, row[1:]):
                lines.append(f"R{count} {node('M6', ax, ay)} {node('M6', bx, by)} "
                             f"R={OHMS_PER_UM * abs(bx - ax) / 1000:.6e}")
                count += 1
        for x, y in pins:
            lines.append(f"R{count} {node('M6', x, y)} {node('M7', x, y)} R={VIA_OHMS:.6e}")
            distance = ((x - TOP_WIDTH / 2) ** 2 + (y - TOP_HEIGHT / 2) ** 2) ** 0.5 / 1000
            lines.append(f"R{count + 1} {node('M7', x, y)} {BUMP} R={0.1 * distance:.6e}")
            count += 2
            sinks += [f"* Sink for {copy}/VDD", f"I{len(sinks)} {node('M6', x, y)} 0 DC {total / len(pins):.6e}"]
    lines += sinks + [f"V0 {BUMP} 0 DC {SUPPLY:.6f}"]
    with open(path, "w") as out:
        out.write("\n".join(lines + [".END"]) + "\n")


def write_placement(path, places):
    with open(path, "w") as out:
        for copy, (orient, x0, y0) in sorted(places.items()):
            out.write(f"{copy} {orient} {x0 / 1000:.3f} {y0 / 1000:.3f} {WIDTH / 1000:.3f} {HEIGHT / 1000:.3f}\n")


def join(folder, places, placement_places):
    top, probe = os.path.join(folder, "top"), os.path.join(folder, "probe")
    os.makedirs(top, exist_ok=True)
    os.makedirs(probe, exist_ok=True)
    write_top(os.path.join(top, "pg_VDD.sp"), places)
    write_placement(os.path.join(top, "placement.txt"), placement_places)
    for copy in places:
        write_partition(os.path.join(probe, f"pg_VDD_{copy}.sp"))
    command = [sys.executable, os.path.join(ROOT, "scripts", "ir_coupled.py"), "join", "--top", top,
               "--probe", probe, "--net", "VDD", "--supply", str(SUPPLY),
               "--solution", os.path.join(folder, "solution.txt"), "--most-nodes", "1000",
               "--size", os.path.join(folder, "size.txt"), "--out", os.path.join(folder, "coupled.sp")]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="partition orientations in the coupled drop solve")
    parser.add_argument("--out", required=True, help="folder for the decks")
    parser.add_argument("--ngspice", default="ngspice")
    arguments = parser.parse_args()

    # Map points to the top and back in every orientation
    say("round trip of 1000 points in R0, MY, MX and R180")
    chooser = random.Random(1)
    for orient in ORIENTATIONS:
        place = (orient, 17.5, 3.25, WIDTH / 1000, HEIGHT / 1000)
        for _ in range(1000):
            x, y = chooser.uniform(0, WIDTH / 1000), chooser.uniform(0, HEIGHT / 1000)
            back = to_partition(place, *to_top(place, x, y))
            if abs(back[0] - x) > 1e-9 or abs(back[1] - y) > 1e-9:
                fail(f"{orient} maps ({x}, {y}) back to {back}")
        corner = to_top(place, 0, 0)
        expected = (17.5 + (WIDTH / 1000 if ORIENTATIONS[orient][0] else 0),
                    3.25 + (HEIGHT / 1000 if ORIENTATIONS[orient][1] else 0))
        if corner != expected:
            fail(f"{orient} puts the partition's origin at {corner}, not {expected}")

    # Join the four copies and solve them together
    say("coupled solve of four copies in MX, R180, R0 and MY about one bump")
    good = os.path.join(arguments.out, "good")
    result = join(good, PLACES, PLACES)
    if result.returncode != 0:
        fail(f"the join failed: {result.stderr.strip()}")
    spice = subprocess.run([arguments.ngspice, "-b", os.path.join(good, "coupled.sp")], capture_output=True, text=True)
    if spice.returncode != 0:
        fail(f"the simulator failed: {spice.stdout[-300:]}")
    with open(os.path.join(good, "solution.txt")) as stream:
        names = stream.readline().split()
        values = [float(value) for value in stream.readline().split()]
    volts = dict(zip((name.lower() for name in names), values))

    # Every copy's cells must see the same drop, since the copies lie symmetric about the bump
    for name in CELLS:
        drops = {copy: 1000 * (SUPPLY - volts[f"p{index}_{name.lower()}"]) for index, copy in enumerate(sorted(PLACES))}
        spread = max(drops.values()) - min(drops.values())
        say(f"{name}: " + ", ".join(f"{copy} {PLACES[copy][0]} {drop:.4f} mV" for copy, drop in drops.items()))
        if min(drops.values()) <= 0 or spread > 1e-6:
            fail(f"the copies of {name} differ by {spread:.2e} mV")

    # A copy read in the wrong orientation must stop the join
    say("join with u_probe0 read as R0 instead of MX")
    misread = dict(PLACES, u_probe0=("R0",) + PLACES["u_probe0"][1:])
    result = join(os.path.join(arguments.out, "misread"), PLACES, misread)
    if result.returncode == 0 or "u_probe0" not in result.stderr or "pin" not in result.stderr:
        fail(f"the join took the misread orientation: {result.stderr.strip() or result.stdout.strip()}")
    say(f"refused, as it must: {result.stderr.strip().splitlines()[-1]}")
    print("orient check: PASS")


if __name__ == "__main__":
    main()
