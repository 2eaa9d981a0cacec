#!/usr/bin/env python3
"""Virus window against the requirements"""

import re
import sys

# Read the figures of the workload run
figures = {}
with open(sys.argv[1]) as log:
    for line in log:
        match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))

# Judge each requirement; a missing figure is a miss
checks = [
    ("displacing inserts in the window", "virus_displacing_inserts", lambda value: value > 0),
    ("flow-table macro 0 busy every cycle", "virus_flow_ram0_accesses_per_cycle", lambda value: value >= 1.0),
    ("flow-table macro 1 busy every cycle", "virus_flow_ram1_accesses_per_cycle", lambda value: value >= 1.0),
]
misses = 0
print(f"virus window: {figures.get('virus_cycles', 0):.0f} cycles")
for text, name, rule in checks:
    if name not in figures:
        print(f"MISS {text}: no figure {name}")
        misses += 1
    elif rule(figures[name]):
        print(f"MET  {text}: {name} {figures[name]:g}")
    else:
        print(f"MISS {text}: {name} {figures[name]:g}")
        misses += 1
print(f"{len(checks) - misses} met, {misses} missed")
sys.exit(1 if misses else 0)
