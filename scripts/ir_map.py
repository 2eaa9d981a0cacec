#!/usr/bin/env python3
# Drop map of one supply net

import argparse
import csv
import os
import subprocess
import sys
import tempfile

import numpy

# Colour stops from no drop to the top of the scale
STOPS = numpy.array([[48, 18, 59], [40, 120, 220], [30, 200, 160], [160, 230, 50], [250, 180, 30],
                     [220, 40, 20]], dtype=float)
BACKGROUND = (45, 45, 45)
MARGIN = 40
BAR_WIDTH = 150


def fail(message):
    print(f"ir_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.minimum(fraction.astype(int), len(STOPS) - 2)
    part = (fraction - low)[..., None]
    return (STOPS[low] * (1 - part) + STOPS[low + 1] * part).astype(numpy.uint8)


# Read the layout outlines and clock cells
def read_layout(path):
    die = None
    macros = []
    clock_cells = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "macro":
                macros.append((words[1], words[2], [float(value) for value in words[3:7]]))
            elif words[0] == "clock":
                clock_cells.add(words[1])
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if die is None:
        fail(f"{path} gives no die")
    return die, macros, clock_cells


# Read each instance's drop in mV
def read_voltages(path, supply):
    names, points, drops = [], [], []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {','.join(row)}")
            names.append(row[0])
            points.append((float(row[3]), float(row[4])))
            drops.append(abs(supply - float(row[5])) * 1000)
    if not names:
        fail(f"{path} lists no instances")
    return names, numpy.array(points), numpy.array(drops)


# Read the drop at each partition supply pin, in mV
def read_pins(path):
    copies, points, drops = [], [], []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Drop mV":
            fail(f"{path} is not a pin drop file")
        for row in rows:
            if len(row) != 4:
                fail(f"unparsed line in {path}: {','.join(row)}")
            copies.append(row[0])
            points.append((float(row[1]), float(row[2])))
            drops.append(float(row[3]))
    if not copies:
        fail(f"{path} lists no pins")
    return copies, numpy.array(points), numpy.array(drops)


def main():
    parser = argparse.ArgumentParser(description="drop map of one supply net")
    parser.add_argument("voltages")
    parser.add_argument("layout")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--title", required=True)
    parser.add_argument("--pins", help="drop at each partition supply pin, drawn over the partitions")
    parser.add_argument("--height", type=int, default=760)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, macros, clock_cells = read_layout(arguments.layout)
    if arguments.net not in ("VDD", "VSS"):
        fail(f"unknown net {arguments.net}")
    rail = arguments.supply if arguments.net == "VDD" else 0.0
    names, points, drops = read_voltages(arguments.voltages, rail)
    if drops.max() > 500 * arguments.supply:
        fail(f"{arguments.voltages} drops by {drops.max():.1f} mV, so it does not belong to {arguments.net} "
             f"at {arguments.supply} V")
    pin_copies, pin_points, pin_drops = [], numpy.empty((0, 2)), numpy.empty(0)
    if arguments.pins:
        pin_copies, pin_points, pin_drops = read_pins(arguments.pins)
        unknown = set(pin_copies) - {name for name, _, _ in macros}
        if unknown:
            fail(f"{arguments.pins} has pins of {', '.join(sorted(unknown))}, which the layout does not place")
    pinned = set(pin_copies)
    top = max(float(drops.max()), float(pin_drops.max(initial=0.0)), 1e-3)
    scale = arguments.height / (die[3] - die[1])
    width = int(round((die[2] - die[0]) * scale))
    height = arguments.height

    def pixel(x, y):
        column = numpy.clip(((numpy.asarray(x) - die[0]) * scale).astype(int), 0, width - 1)
        row = numpy.clip(((die[3] - numpy.asarray(y)) * scale).astype(int), 0, height - 1)
        return row, column

    # Bin the instances, worst drop a pixel
    grid = numpy.full((height, width), numpy.nan)
    macro_names = {name for name, _, _ in macros}
    cells = numpy.array([name not in macro_names for name in names])
    binned_points = numpy.concatenate([points[cells], pin_points])
    binned_drops = numpy.concatenate([drops[cells], pin_drops])
    rows, columns = pixel(binned_points[:, 0], binned_points[:, 1])
    order = numpy.argsort(binned_drops)
    grid[rows[order], columns[order]] = binned_drops[order]

    # Spread each value over the empty pixels next to it
    blocked = numpy.zeros((height, width), bool)
    for name, _, box in macros:
        if name in pinned:
            continue
        row_high, column_low = pixel(box[0], box[1])
        row_low, column_high = pixel(box[2], box[3])
        blocked[row_low:row_high + 1, column_low:column_high + 1] = True
    for _ in range(int(3 * scale) + 2):
        empty = numpy.isnan(grid) & ~blocked
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        spread = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -1.0, neighbours), axis=0)
        grid = numpy.where(empty & (spread >= 0), spread, grid)

    image = numpy.empty((height, width, 3), numpy.uint8)
    image[:] = BACKGROUND
    filled = ~numpy.isnan(grid)
    image[filled] = colours(grid[filled] / top)

    # Fill each macro with the drop at its own supply node, hatched, and outline it
    drop_of = dict(zip(names, drops))
    diagonal = numpy.add.outer(numpy.arange(height), numpy.arange(width)) % 8 < 2
    for name, _, box in macros:
        row_high, column_low = pixel(box[0], box[1])
        row_low, column_high = pixel(box[2], box[3])
        area = numpy.zeros((height, width), bool)
        area[row_low:row_high + 1, column_low:column_high + 1] = True
        if name in drop_of and name not in pinned:
            image[area] = colours(numpy.array(drop_of[name] / top))
            image[area & diagonal] = (image[area & diagonal] * 0.6).astype(numpy.uint8)
        image[row_low:row_high + 1, [column_low, column_high]] = 255
        image[[row_low, row_high], column_low:column_high + 1] = 255

    # Mark the clock cells, and ring the worst of them and the worst point
    clocked = numpy.array([name in clock_cells for name in names])
    if not clocked.any():
        fail("none of the clock cells is in the voltage file")
    rows, columns = pixel(points[clocked, 0], points[clocked, 1])
    for dy, dx in ((0, 0), (0, 1), (1, 0), (0, -1), (-1, 0)):
        image[numpy.clip(rows + dy, 0, height - 1), numpy.clip(columns + dx, 0, width - 1)] = 0
    worst = int(numpy.argmax(drops))
    worst_clock = int(numpy.flatnonzero(clocked)[numpy.argmax(drops[clocked])])
    marks = []
    if pinned:
        unpinned = numpy.array([name not in pinned for name in names])
        worst = int(numpy.flatnonzero(unpinned)[numpy.argmax(drops[unpinned])])
        worst_pin = int(numpy.argmax(pin_drops))
        row, column = pixel(pin_points[worst_pin, 0], pin_points[worst_pin, 1])
        marks.append((int(row), int(column), "cyan",
                      f"worst pin {pin_drops[worst_pin]:.2f} mV ({pin_copies[worst_pin]})"))
    worst_label = "worst top cell" if pinned else "worst"
    for index, colour, label in ((worst, "white", worst_label), (worst_clock, "magenta", "worst clock cell")):
        row, column = pixel(points[index, 0], points[index, 1])
        marks.append((int(row), int(column), colour, f"{label} {drops[index]:.2f} mV"))

    # Frame the picture and add the colour bar
    footer = 2 * MARGIN + (18 if pinned else 0)
    canvas = numpy.empty((height + footer, width + 2 * MARGIN + BAR_WIDTH, 3), numpy.uint8)
    canvas[:] = 255
    canvas[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = image
    canvas[MARGIN - 1, MARGIN - 1:MARGIN + width + 1] = 0
    canvas[MARGIN + height, MARGIN - 1:MARGIN + width + 1] = 0
    canvas[MARGIN - 1:MARGIN + height + 1, MARGIN - 1] = 0
    canvas[MARGIN - 1:MARGIN + height + 1, MARGIN + width] = 0
    bar_left = MARGIN + width + 30
    ramp = colours(numpy.linspace(1.0, 0.0, height))
    canvas[MARGIN:MARGIN + height, bar_left:bar_left + 20] = ramp[:, None, :]

    draw = []
    for row, column, colour, label in marks:
        y, x = row + MARGIN, column + MARGIN
        draw += ["-stroke", colour, "-strokewidth", "2", "-fill", "none",
                 "-draw", f"circle {x},{y} {x + 9},{y}"]
    draw += ["-stroke", "none", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "13"]
    for step in range(6):
        value = top * step / 5
        y = MARGIN + height - int(round(height * step / 5))
        draw += ["-annotate", f"+{bar_left + 26}+{y + 5}", f"{value:.2f} mV"]
    draw += ["-annotate", f"+{MARGIN}+{MARGIN - 22}", arguments.title]
    legend = ["; ".join(label for _, _, _, label in marks)]
    legend.append(f"dots: {int(clocked.sum())} clock cells; hatched: macros at their supply node")
    if pinned:
        legend[-1] += f"; partitions at their {len(pin_drops)} supply pins"
    else:
        legend = ["; ".join(legend)]
    for line, text in enumerate(legend):
        draw += ["-annotate", f"+{MARGIN}+{MARGIN + height + 26 + 18 * line}", text]

    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as raw:
        raw.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
        raw.write(canvas.tobytes())
    try:
        subprocess.run(["convert", raw.name, *draw, "-colors", "128", arguments.out], check=True)
    finally:
        os.unlink(raw.name)
    size = os.path.getsize(arguments.out)
    pin_note = f"worst pin {pin_drops.max():.3f} mV, " if pinned else ""
    print(f"{arguments.out}: {arguments.net}, {pin_note}worst {drops[worst]:.3f} mV at {names[worst]}, "
          f"worst clock cell {drops[worst_clock]:.3f} mV at {names[worst_clock]}, {size // 1024} kB")
    if size > 300 * 1024:
        fail(f"{arguments.out} is {size // 1024} kB, over 300 kB")


if __name__ == "__main__":
    main()
