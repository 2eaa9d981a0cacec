#!/usr/bin/env python3
"""Hand-off path check"""

import argparse
import pathlib
import re
import struct
import sys

OUTSIDE = [
    ("absolute path", re.compile(rb"(?:^|[\s\"'{\[(=,:;])(/[A-Za-z0-9_.+-]+)", re.M)),
    ("parent folder", re.compile(rb"(\.\./|\.\.\\)")),
    ("home folder", re.compile(rb"(?:^|[\s\"'{\[(=,:;])(~/)", re.M)),
    ("project folder", re.compile(
        rb"(?:^|[^\w./\\$-])((?:build|flow|scripts|signoff|tools|rtl|tb|designs|doc|runs)/)", re.M)),
    ("environment variable", re.compile(rb"(\$(?:::)?env\(|\$\{?[A-Z_][A-Z0-9_]*_(?:HOME|ROOT|DIR)\b)")),
]
LOADS = re.compile(rb"^\s*(source|include|read_sdc|read_liberty|read_verilog|read_spef)\b", re.M)


def gds_strings(data):
    """The string records of a GDS stream, one a line: its names, labels and properties."""
    strings = []
    at = 0
    while at + 4 <= len(data):
        length, _, data_type = struct.unpack(">HBB", data[at:at + 4])
        if length < 4:
            break
        if data_type == 6:
            strings.append(data[at + 4:at + length].rstrip(b"\0"))
        at += length
    if at != len(data) and data[at:].strip(b"\0"):
        raise ValueError("cannot read the GDS stream to its end")
    return b"\n".join(strings)


def scan(path):
    data = path.read_bytes()
    # Scan the GDS stream's strings alone, since its coordinates hold any byte.
    if path.suffix == ".gds":
        data = gds_strings(data)
    found = []
    patterns = list(OUTSIDE)
    if path.suffix in (".sdc", ".tcl"):
        patterns.append(("loads a file", LOADS))
    for label, pattern in patterns:
        for match in pattern.finditer(data):
            line = data.count(b"\n", 0, match.start(1)) + 1
            text = match.group(1).decode("latin-1")
            found.append((line, label, text))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    if not folder.is_dir():
        print(f"FAIL {folder} is not a folder")
        return 2
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    if not files:
        print(f"FAIL {folder} holds no files")
        return 2

    misses = 0
    for path in files:
        found = scan(path)
        name = path.relative_to(folder)
        if found:
            misses += 1
            for line, label, text in found[:5]:
                print(f"FAIL {name}:{line}: {label} {text}")
            if len(found) > 5:
                print(f"FAIL {name}: {len(found) - 5} more")
        else:
            print(f"ok   {name}")
    print(f"{len(files) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a scan that cannot finish must not pass
        print(f"FAIL the path check stopped: {error}")
        sys.exit(2)
