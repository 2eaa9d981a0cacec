#!/usr/bin/env python3
# Partition placement in the top

# Each orientation as (mirror x, mirror y); the top never turns a partition by 90 degrees
ORIENTATIONS = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}


# Read each copy's orientation, origin and size, in um or, with scale 1000, in database units
def read_placement(path, fail, scale=1.0):
    placement = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[1] not in ORIENTATIONS:
                fail(f"unparsed or unsupported placement in {path}: {line.strip()}")
            values = [float(value) * scale for value in words[2:]]
            if scale != 1.0:
                values = [round(value) for value in values]
            placement[words[0]] = (words[1], *values)
    if len(placement) != 4:
        fail(f"{path} places {len(placement)} copies, not 4")
    return placement


def to_top(place, x, y):
    orient, origin_x, origin_y, width, height = place
    flip_x, flip_y = ORIENTATIONS[orient]
    return origin_x + (width - x if flip_x else x), origin_y + (height - y if flip_y else y)


# Works on scalars and on arrays alike
def to_partition(place, x, y):
    orient, origin_x, origin_y, width, height = place
    flip_x, flip_y = ORIENTATIONS[orient]
    local_x, local_y = x - origin_x, y - origin_y
    return (width - local_x if flip_x else local_x), (height - local_y if flip_y else local_y)
