#!/usr/bin/env python3
"""Write slow, typical and fast timing views of the SRAM macro from its typical view.

The kit gives fakeram_256x128 one view, characterised at TT (0.7 V, 25 C), which it
reads at every corner. This script scales that view to the slow and fast corners by
the kit's own cell ratios between the corners, read from the kit's Liberty at build
time (first table entry of each reference arc):

  - slow: every delay, output slew, setup and hold check and the minimum clock period
    times the largest ratio SS/TT of the reference arcs (slower read, later data,
    longer checks: each pessimistic for setup);
  - fast: every delay and output slew times the smallest ratio FF/TT of the reference
    arcs (earliest data, pessimistic for hold); the setup and hold checks and the
    minimum period keep their typical values, since the ratio would shorten them;
  - typical: the kit's view unchanged.

The reference arcs are a buffer and a register's clock to output, rise and fall, of the
RVT cells. The 10% on-chip variation derate that the constraints put on the macro comes
on top of these views. The script stops if a reference arc or a table of the macro
cannot be read.

Usage: macro_views.py KIT_LIB_DIR OUT_DIR
"""

import gzip
import re
import sys
from pathlib import Path

MACRO = "fakeram_256x128"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# (library file pattern, cell, output pin, related pin)
REFERENCES = [
    ("asap7sc7p5t_INVBUF_RVT_{c}_nldm_220122.lib.gz", "BUFx2_ASAP7_75t_R", "Y", "A"),
    ("asap7sc7p5t_SEQ_RVT_{c}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_R", "QN", "CLK"),
]
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    print(f"macro_views: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    fail("unbalanced braces")


def first_entries(lib_text, cell, pin, related):
    """First table entry of cell_rise and cell_fall of one arc."""
    found = re.search(r"\bcell\s*\(\s*" + re.escape(cell) + r"\s*\)", lib_text)
    if not found:
        fail(f"cell {cell} not found")
    cell_text = block(lib_text, found.end())
    found = re.search(r"\bpin\s*\(\s*" + re.escape(pin) + r"\s*\)", cell_text)
    if not found:
        fail(f"pin {pin} of {cell} not found")
    pin_text = block(cell_text, found.end())
    entries = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        timing_text = block(pin_text, timing.end())
        if not re.search(r'related_pin\s*:\s*"?' + re.escape(related) + r'"?\s*;', timing_text):
            continue
        for table in ("cell_rise", "cell_fall"):
            found = re.search(r"\b" + table + r"\s*\([^)]*\)", timing_text)
            if found:
                values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', block(timing_text, found.end()))
                if values:
                    entries[table] = float(values.group(1).split(",")[0])
    if set(entries) != {"cell_rise", "cell_fall"}:
        fail(f"arc {related} to {pin} of {cell} has no cell_rise and cell_fall tables")
    return entries


def corner_ratios(kit_dir, corner):
    """Ratios corner/TT of every reference arc's first entries."""
    ratios = []
    for pattern, cell, pin, related in REFERENCES:
        typical = first_entries(read_text(kit_dir / pattern.format(c="TT")), cell, pin, related)
        other = first_entries(read_text(kit_dir / pattern.format(c=corner)), cell, pin, related)
        for table in ("cell_rise", "cell_fall"):
            ratios.append((other[table] / typical[table], f"{cell} {related}->{pin} {table}"))
    return ratios


def scale_numbers(text, factor):
    return re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", lambda m: f"{float(m.group(0)) * factor:.4f}", text)


def scale_view(text, delay_factor, check_factor):
    """Scale the values of every delay and check table and the minimum period."""
    counts = {"delay": 0, "check": 0, "min_period": 0}
    output = []
    position = 0
    pattern = re.compile(r"\b(" + "|".join(DELAY_TABLES + CHECK_TABLES) + r")\s*\([^)]*\)\s*\{")
    for found in pattern.finditer(text):
        table_text = block(text, found.end() - 1)
        values = re.search(r"values\s*\((.*?)\)", table_text, re.S)
        if not values:
            fail(f"table {found.group(1)} without values")
        kind = "delay" if found.group(1) in DELAY_TABLES else "check"
        factor = delay_factor if kind == "delay" else check_factor
        start = found.end() - 1 + values.start(1)
        end = found.end() - 1 + values.end(1)
        output.append(text[position:start])
        output.append(scale_numbers(text[start:end], factor))
        position = end
        counts[kind] += 1
    output.append(text[position:])
    scaled = "".join(output)

    def period(match):
        counts["min_period"] += 1
        return f"{match.group(1)}{float(match.group(2)) * check_factor:.4f}"
    scaled = re.sub(r"(min_period\s*:\s*)(\d+\.\d+)", period, scaled)
    return scaled, counts


def main():
    if len(sys.argv) != 3:
        fail("usage: macro_views.py KIT_LIB_DIR OUT_DIR")
    kit_dir = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    typical_text = read_text(kit_dir / f"{MACRO}.lib")
    summary = []
    for role, corner in CORNERS.items():
        if role == "typical":
            delay_factor = check_factor = 1.0
            reason = "the kit's typical view"
        else:
            ratios = corner_ratios(kit_dir, corner)
            pick = max(ratios) if role == "slow" else min(ratios)
            delay_factor = pick[0]
            check_factor = delay_factor if role == "slow" else 1.0
            reason = f"ratio {corner}/TT of {pick[1]}, the {'largest' if role == 'slow' else 'smallest'} of " \
                     + ", ".join(f"{ratio:.4f}" for ratio, _ in ratios)
        scaled, counts = scale_view(typical_text, delay_factor, check_factor)
        edges = len(re.findall(r"timing_type\s*:\s*rising_edge\b", typical_text))
        checks = len(re.findall(r"timing_type\s*:\s*(?:setup|hold)_rising\b", typical_text))
        if (edges == 0 or checks == 0 or counts["delay"] != 4 * edges or counts["check"] != 2 * checks
                or counts["min_period"] != 1):
            fail(f"the typical view has {edges} clock-to-output and {checks} check arcs, but the tables "
                 f"found are {counts}")
        header = (f"/* Generated by scripts/macro_views.py from the kit's {MACRO}.lib (TT): {role} view,\n"
                  f"   delays and output slews x {delay_factor:.4f}, checks and minimum period x {check_factor:.4f}\n"
                  f"   ({reason}). */\n")
        # Rewrite a view only when it changes, so that the stages that read it are not redone
        path = out_dir / f"{MACRO}_{role}.lib"
        if not path.exists() or path.read_text() != header + scaled:
            path.write_text(header + scaled)
        summary.append(f"{role}: delay x {delay_factor:.4f}, checks x {check_factor:.4f}, "
                       f"{counts['delay']} delay and {counts['check']} check tables ({reason})")
    (out_dir / "factors.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
