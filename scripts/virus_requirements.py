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

# Judge each condition of the workload requirement; a missing figure is a miss
checks = [
    ("run under 50,000 cycles", "cycles", lambda value: 0 < value < 50000),
    ("window of at least 7,000 cycles", "virus_cycles", lambda value: value >= 7000),
    ("every partition probes in every cycle", "virus_probe_idle_cycles", lambda value: value == 0),
    ("four distinct identifiers in every cycle", "virus_repeated_identifier_cycles", lambda value: value == 0),
    ("inserts displace entries", "virus_displacing_inserts", lambda value: value >= 1),
    ("flow-table macro 0 accessed in every cycle", "virus_flow_ram0_idle_cycles", lambda value: value == 0),
    ("flow-table macro 1 accessed in every cycle", "virus_flow_ram1_idle_cycles", lambda value: value == 0),
]
misses = 0
print(f"virus requirements: reading {sys.argv[1]}")
for text, name, rule in checks:
    if name not in figures:
        print(f"MISS {text}: no figure {name}")
        misses += 1
    elif rule(figures[name]):
        print(f"MET  {text}: {name} {figures[name]:g}")
    else:
        print(f"MISS {text}: {name} {figures[name]:g}")
        misses += 1
print(f"virus requirements: {len(checks) - misses} met, {misses} missed")
sys.exit(1 if misses else 0)
