#!/usr/bin/env python3
# Drop stack-up of both levels against the limits

import argparse
import sys

RAIL_LIMIT_PCT = {1.0: 2.4, 1.25: 3.0}
CLOCK_LIMIT_PCT = {1.0: 1.6, 1.25: 2.0}
# Shares of the rail limit: each level alone, with the supply pins below it held at the rail
PROBE_SHARE_PCT = {1.0: 0.5, 1.25: 0.625}
TOP_SHARE_PCT = {1.0: 1.9, 1.25: 2.375}
NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_summary: error: {message}", file=sys.stderr)
    sys.exit(2)


# Read the stack-up of the partition copies at their clock cells
def read_stackup(path):
    stackup = {"check": {}, "pins": {}, "located": {}, "agree": {}}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "check":
                    stackup["check"][(words[1], words[2])] = (float(words[3]), float(words[4]))
                elif words[0] == "pins":
                    stackup["pins"][(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]))
                elif words[0] == "located":
                    stackup["located"][(words[1], words[2])] = (
                        float(words[3]), float(words[4]), float(words[5]), words[6], float(words[7]),
                        float(words[8]), float(words[9]))
                elif words[0] == "agree":
                    stackup["agree"][words[1]] = (int(words[2]), int(words[3]), float(words[4]))
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
    return stackup


# Read the figures of the coupled solve
def read_coupled(path):
    coupled = {"level": {}, "clock": {}, "kcl": {}, "node": {}}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("supply_v", "scale"):
                    coupled[words[0]] = float(words[1])
                elif words[0] == "kcl":
                    coupled["kcl"][words[1]] = (float(words[2]), float(words[3]))
                elif words[0] == "node":
                    coupled["node"][words[1]] = (float(words[2]), words[3])
                elif words[0] == "level":
                    coupled["level"][(words[1], words[2])] = (float(words[3]), words[4])
                elif words[0] == "clock":
                    coupled["clock"][(words[1], words[2])] = (float(words[3]), words[4], float(words[5]),
                                                              float(words[6]))
                elif words[0] not in ("unmapped", "stackup", "mapped"):
                    fail(f"unparsed line in {path}: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
    for key in ("supply_v", "scale"):
        if key not in coupled:
            fail(f"{path} has no {key} line")
    return coupled


# Read the figures of one level run
def read_figures(path):
    figures = {"power_w": {}, "worst_v": {}, "clock_v": {}, "probe_v": {}, "annotated": {}}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key in ("level", "feed"):
                    figures[key] = words[1]
                elif key == "table":
                    figures.setdefault(key, []).append(words[1:])
                elif key in ("supply_v", "scale", "logic_scale"):
                    figures[key] = float(words[1])
                elif key in ("clock_cells", "bumps"):
                    figures.setdefault(key, []).append(words[1:])
                elif key == "power_w":
                    figures[key][words[1]] = float(words[2])
                elif key in ("worst_v", "clock_v", "probe_v"):
                    figures[key][(words[1], words[2])] = float(words[3])
                elif key == "annotated":
                    figures[key][words[1]] = (int(words[2]), int(words[3]), words[4] if len(words) > 4 else "flops")
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
    for key in ("level", "supply_v", "scale"):
        if key not in figures:
            fail(f"{path} has no {key} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description="drop stack-up of both levels against the limits")
    parser.add_argument("--probe", required=True, help="figures of the partition at 1x")
    parser.add_argument("--top", required=True, help="figures of the top at 1x")
    parser.add_argument("--probe-scaled", required=True, help="figures of the partition at 1.25x")
    parser.add_argument("--top-scaled", required=True, help="figures of the top at 1.25x")
    parser.add_argument("--stackup", required=True, help="clock-cell stack-up of the copies at 1x")
    parser.add_argument("--stackup-scaled", required=True, help="clock-cell stack-up of the copies at 1.25x")
    parser.add_argument("--coupled", required=True, help="figures of the coupled solve at 1x")
    parser.add_argument("--coupled-scaled", required=True, help="figures of the coupled solve at 1.25x")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = {1.0: (read_figures(arguments.probe), read_figures(arguments.top)),
            1.25: (read_figures(arguments.probe_scaled), read_figures(arguments.top_scaled))}
    for scale, (probe, top) in runs.items():
        if probe["level"] != "apus_probe" or top["level"] != "apus_edm" or probe["scale"] != scale \
                or top["scale"] != scale:
            fail(f"the figures given for {scale}x are not the partition and the top at {scale}x")
    supply = runs[1.0][1]["supply_v"]
    copies = sorted(runs[1.0][0]["power_w"])
    if len(copies) != 4:
        fail(f"the partition figures hold {len(copies)} copies, not 4")
    stackups = {1.0: read_stackup(arguments.stackup), 1.25: read_stackup(arguments.stackup_scaled)}
    for scale, stackup in stackups.items():
        for key in ("check", "pins", "located"):
            for net in NETS:
                for copy in copies:
                    if (copy, net) not in stackup[key]:
                        fail(f"the {scale}x stack-up has no {key} line for {copy} {net}")
        for net in NETS:
            if net not in stackup["agree"]:
                fail(f"the {scale}x stack-up has no agree line for {net}")

    coupled = {1.0: read_coupled(arguments.coupled), 1.25: read_coupled(arguments.coupled_scaled)}
    levels = ["top"] + copies
    for scale, figures in coupled.items():
        if figures["scale"] != scale:
            fail(f"the coupled figures given for {scale}x are of {figures['scale']}x")
        for net in NETS:
            if net not in figures["kcl"] or net not in figures["node"]:
                fail(f"the {scale}x coupled figures have no kcl or node line for {net}")
            for level in levels:
                for key in ("level", "clock"):
                    if (net, level) not in figures[key]:
                        fail(f"the {scale}x coupled figures have no {key} line for {net} {level}")

    lines = []
    verdicts = []

    def percent(volts):
        return 100 * volts / supply

    def judge(name, volts, limit):
        verdict = "PASS" if percent(volts) <= limit else "FAIL"
        verdicts.append(verdict)
        lines.append(f"{verdict} {name}: {1000 * volts:.2f} mV, {percent(volts):.3f}% (limit {limit}%)")

    lines.append(f"Static drop of apus_edm at virus activity, typical corner, supply {supply} V")
    probe, top = runs[1.0]
    lines.append(f"power: top {1000 * top['power_w']['top']:.1f} mW in all, partitions "
                 + ", ".join(f"{copy} {1000 * probe['power_w'][copy]:.1f} mW" for copy in copies))
    for source, (annotated, total, kind) in sorted({**probe["annotated"], **top["annotated"]}.items()):
        lines.append(f"activity of {source}: {annotated} of {total} {kind} from the simulation")

    # Check that the solve is linear in the powers
    lines.append("")
    lines.append("The static solve is linear in the currents. The 1.25x runs scale every cell, macro and "
                 "partition power and are compared with 1.25 times the 1x drops, the coupled solve's too:")
    worst_ratio_error = 0.0
    for level in (0, 1):
        for key in ("worst_v", "clock_v", "probe_v"):
            for item, plain in runs[1.0][level][key].items():
                scaled = runs[1.25][level][key].get(item)
                if scaled is None:
                    fail(f"the 1.25x figures lack {key} {item}")
                if plain > 0:
                    worst_ratio_error = max(worst_ratio_error, abs(scaled / (1.25 * plain) - 1))
    for key, plain in stackups[1.0]["located"].items():
        if plain[0] > 0:
            worst_ratio_error = max(worst_ratio_error, abs(stackups[1.25]["located"][key][0] / (1.25 * plain[0]) - 1))
    for key in ("level", "clock"):
        for item, plain in coupled[1.0][key].items():
            if plain[0] > 0:
                worst_ratio_error = max(worst_ratio_error, abs(coupled[1.25][key][item][0] / (1.25 * plain[0]) - 1))
    # The solver prints its worst drop to three places, so 1% is the resolution.
    verdict = "PASS" if worst_ratio_error <= 0.01 else "FAIL"
    verdicts.append(verdict)
    lines.append(f"{verdict} linearity: the 1.25x drops lie within {100 * worst_ratio_error:.2f}% of "
                 f"1.25 times the 1x drops (limit 1%)")

    # Check the circuit simulator's node voltages against the solver's
    lines.append("")
    lines.append("The top's grid decks of both runs are also solved by the circuit simulator, which gives every "
                 "node. Its worst drop over each copy's pins is compared with the solver's value for the copy:")
    worst_error = 0.0
    for stackup in stackups.values():
        for spice, reference in stackup["check"].values():
            worst_error = max(worst_error, abs(spice / reference - 1) if reference > 0 else float("inf"))
    verdict = "PASS" if worst_error <= 0.01 else "FAIL"
    verdicts.append(verdict)
    lines.append(f"{verdict} simulator check: the worst pin drops agree within {100 * worst_error:.3f}% "
                 f"(limit 1%)")
    for scale, stackup in stackups.items():
        for net, (count, missing, largest) in sorted(stackup["agree"].items()):
            lines.append(f"  {net} at {scale}x: {count} instance voltages of the top differ by at most "
                         f"{1e6 * largest:.1f} uV, {missing} instances without a node of that name")

    lines.append("")
    lines.append("The coupled solve joins the top's network and the four partitions' networks at the partitions' "
                 "M6 supply pins, each copy drawing the currents of its own activity:")
    for scale, figures in coupled.items():
        for net, (delivered, drawn) in sorted(figures["kcl"].items()):
            lines.append(f"  {net} at {scale}x: the sources deliver {1000 * delivered:.3f} mA, the sinks draw "
                         f"{1000 * drawn:.3f} mA")

    for scale, (probe, top) in runs.items():
        stackup = stackups[scale]
        figures = coupled[scale]
        lines.append("")
        lines.append(f"At {scale}x virus power, coupled solve")
        for net in NETS:
            worst_level = max(levels, key=lambda level: figures["level"][(net, level)][0])
            volts, cell = figures["level"][(net, worst_level)]
            lines.append(f"  {net}: worst instance {cell} of {worst_level}; worst node "
                         f"{figures['node'][net][1]} {1000 * figures['node'][net][0]:.2f} mV")
            judge(f"{net} rail, both levels, coupled, {scale}x", volts, RAIL_LIMIT_PCT[scale])
            for level in levels:
                volts, cell, x, y = figures["clock"][(net, level)]
                lines.append(f"  {net} {level}: worst clock cell {cell} at ({x:.3f}, {y:.3f}) um in the top; "
                             f"worst instance {1000 * figures['level'][(net, level)][0]:.2f} mV")
                judge(f"{net} {level} clock cells, coupled, {scale}x", volts, CLOCK_LIMIT_PCT[scale])

        lines.append(f"At {scale}x virus power, each level alone: the partition with its M6 pins held at the rail, "
                     f"the top with every copy's current drawn at its pins")
        for net in NETS:
            for copy in copies:
                judge(f"{net} apus_probe own share with the activity of {copy}, {scale}x", probe["worst_v"][(copy, net)],
                      PROBE_SHARE_PCT[scale])
            judge(f"{net} apus_edm own share, {scale}x", top["worst_v"][("top", net)], TOP_SHARE_PCT[scale])

        lines.append(f"At {scale}x virus power, cross-check by the nearest-pin stack-up, not judged")
        for net in NETS:
            probe_worst = max(probe["worst_v"][(copy, net)] for copy in copies)
            top_worst = top["worst_v"][("top", net)]
            lines.append(f"  {net} rail, top worst + partition worst: {1000 * (top_worst + probe_worst):.2f} mV "
                         f"({percent(top_worst + probe_worst):.3f}%), partition {percent(probe_worst):.3f}%, "
                         f"top {percent(top_worst):.3f}%")
            lines.append(f"  {net} top clock cells, partitions spread over their pins: "
                         f"{1000 * top['clock_v'][('top', net)]:.2f} mV ({percent(top['clock_v'][('top', net)]):.3f}%)")
            for copy in copies:
                total, top_part, own_part, cell, x, y, reach = stackup["located"][(copy, net)]
                coupled_volts = figures["clock"][(net, copy)][0]
                lines.append(f"  {net} {copy} clock cells: stack-up {1000 * total:.2f} mV ({percent(total):.3f}%, "
                             f"{cell}, top {1000 * top_part:.2f} + own {1000 * own_part:.2f}), coupled "
                             f"{1000 * coupled_volts:.2f} mV ({percent(coupled_volts):.3f}%)")

    failed = verdicts.count("FAIL")
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'}: {len(verdicts) - failed} of {len(verdicts)} limits met")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
