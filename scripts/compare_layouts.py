#!/usr/bin/env python3
"""Routed layout comparison"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["8_clock_tree", "9_global_route", "10_detail_route", "10_eco"]
REPORTS = ["final.txt", "final_setup_paths.txt", "final_hold_paths.txt", "route_drc.rpt",
           "congestion_first.rpt", "congestion.rpt"]
CORNERS = ["slow", "typical", "fast"]
STAGE_LOGS = ["8_clock_tree", "9_global_route", "10_detail_route", "10_eco", "11_finish"]

# Lines of a stage log that carry a timing figure
TIMING_LINE = re.compile(r"slack|skew|\bwns\b|\btns\b|latency|arrival|router markers|hold buffers"
                         r"|^\s*final\s*\||^cells \d+", re.IGNORECASE)

CHUNK = 1 << 20

# BGNLIB and BGNSTR hold nothing but the time the stream was written
GDS_DATE_RECORDS = (0x01, 0x05)


def level_files(level, with_gds):
    files = []
    for stage in STAGES:
        files += [f"layout/{stage}.{suffix}" for suffix in ("def", "v", "odb")]
    files += [f"layout/{level}.{suffix}" for suffix in ("def", "v", "spef", "odb")]
    if with_gds:
        files.append(f"layout/{level}.gds")
        if level == "apus_edm":
            files.append("layout/apus_edm_top.gds")
    files += [f"layout/{name}" for name in REPORTS]
    files.append(f"views/{level}.lef")
    files += [f"views/{level}_{corner}.lib" for corner in CORNERS]
    return files


def same_bytes(reference, result):
    with open(reference, "rb") as left, open(result, "rb") as right:
        while True:
            block = left.read(CHUNK)
            if block != right.read(CHUNK):
                return False
            if not block:
                return True


def line_differences(reference, result, limit=3):
    with open(reference, errors="replace") as left, open(result, errors="replace") as right:
        left_lines = left.read().splitlines()
        right_lines = right.read().splitlines()
    notes = []
    count = 0
    for number, (old, new) in enumerate(zip(left_lines, right_lines), 1):
        if old != new:
            count += 1
            if len(notes) < limit:
                notes.append(f"  line {number}: {old[:100]!r} -> {new[:100]!r}")
    if len(left_lines) != len(right_lines):
        notes.append(f"  {len(left_lines)} lines against {len(right_lines)}")
    return count, notes


def gds_records(path):
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                return
            size = int.from_bytes(head[:2], "big")
            if size < 4:
                return
            yield head[2], handle.read(size - 4)


def gds_date_differences(reference, result):
    """Count differing date records, or None when anything else differs"""
    dates = 0
    old_records = gds_records(reference)
    new_records = gds_records(result)
    while True:
        old = next(old_records, None)
        new = next(new_records, None)
        if old is None or new is None:
            return dates if old is None and new is None else None
        if old == new:
            continue
        if old[0] == new[0] and old[0] in GDS_DATE_RECORDS and len(old[1]) == len(new[1]) == 24:
            dates += 1
            continue
        return None


def timing_lines(path):
    with open(path, errors="replace") as handle:
        return [line.rstrip() for line in handle if TIMING_LINE.search(line)]


def compare_file(reference, result):
    if not reference.is_file():
        return [f"FAIL {result}: no reference file {reference}"]
    if not result.is_file():
        return [f"FAIL {result}: missing"]
    if same_bytes(reference, result):
        return []
    if result.suffix == ".gds":
        dates = gds_date_differences(reference, result)
        if dates is not None:
            return [f"note {result}: equal but for the times in {dates} BGNLIB and BGNSTR records"]
        return [f"FAIL {result}: stream differs beyond its times"]
    if result.suffix == ".odb":
        return [f"FAIL {result}: binary content differs"]
    count, notes = line_differences(reference, result)
    return [f"FAIL {result}: {count} lines differ"] + notes


def compare_log(reference, result):
    for path in (reference, result):
        if not path.is_file():
            return [f"FAIL {result}: no log {path}"]
    old = timing_lines(reference)
    new = timing_lines(result)
    if not old:
        return [f"FAIL {result}: no timing figures found in {reference}"]
    if old == new:
        return []
    notes = [f"FAIL {result}: {len(old)} timing lines against {len(new)}, not equal"]
    for before, after in zip(old, new):
        if before != after:
            notes.append(f"  {before.strip()[:100]!r} -> {after.strip()[:100]!r}")
            break
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder with apus_probe/ and apus_edm/")
    parser.add_argument("result", type=Path, help="folder with the rerun levels")
    parser.add_argument("--levels", nargs="+", default=["apus_probe", "apus_edm"])
    parser.add_argument("--gds", nargs="*", default=["apus_probe", "apus_edm"],
                        help="levels whose GDS stream was rerun")
    options = parser.parse_args()

    failures = 0
    checked = 0
    for level in options.levels:
        print(f"== {level}")
        for name in level_files(level, level in options.gds):
            notes = compare_file(options.reference / level / name, options.result / level / name)
            checked += 1
            failures += any(note.startswith("FAIL") for note in notes)
            print("\n".join(notes) if notes else f"same {level}/{name}")
        for stage in STAGE_LOGS:
            name = f"layout/logs/{stage}.log"
            reference = options.reference / level / name
            notes = compare_log(reference, options.result / level / name)
            checked += 1
            failures += bool(notes)
            if notes:
                print("\n".join(notes))
            else:
                print(f"same timing figures {level}/{name} ({len(timing_lines(reference))} lines)")

    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
