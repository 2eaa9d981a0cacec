#!/usr/bin/env python3
# Drop stack-up of both levels against the limits

import argparse
import sys

RAIL_LIMIT_PCT = {1.0: 2.4, 1.25: 3.0}
CLOCK_LIMIT_PCT = {1.0: 1.6, 1.25: 2.0}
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
                if key in ("level",):
                    figures[key] = words[1]
                elif key in ("supply_v", "scale"):
                    figures[key] = float(words[1])
                elif key in ("clock_cells", "bumps"):
                    figures.setdefault(key, []).append(words[1:])
                elif key == "power_w":
                    figures[key][words[1]] = float(words[2])
                elif key in ("worst_v", "clock_v", "probe_v"):
                    figures[key][(words[1], words[2])] = float(words[3])
                elif key == "annotated":
                    figures[key][words[1]] = (int(words[2]), int(words[3]))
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
    for source, (annotated, flops) in sorted({**probe["annotated"], **top["annotated"]}.items()):
        lines.append(f"activity of {source}: {annotated} of {flops} flops from the simulation")

    # Check that the solve is linear in the powers
    lines.append("")
    lines.append("The static solve is linear in the currents. The 1.25x runs scale every cell, macro and "
                 "partition power and are compared with 1.25 times the 1x drops:")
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

    for scale, (probe, top) in runs.items():
        stackup = stackups[scale]
        lines.append("")
        lines.append(f"At {scale}x virus power")
        for net in NETS:
            probe_worst = max(probe["worst_v"][(copy, net)] for copy in copies)
            top_worst = top["worst_v"][("top", net)]
            lines.append(f"  {net}: partition worst {1000 * probe_worst:.2f} mV ({percent(probe_worst):.3f}%), "
                         f"top worst {1000 * top_worst:.2f} mV ({percent(top_worst):.3f}%), "
                         f"judged at each level by the sign-off")
            judge(f"{net} rail, top worst + partition worst, {scale}x", top_worst + probe_worst,
                  RAIL_LIMIT_PCT[scale])
            judge(f"{net} top clock cells, {scale}x", top["clock_v"][("top", net)], CLOCK_LIMIT_PCT[scale])
            for copy in copies:
                at_pins = top["probe_v"][(copy, net)]
                own = probe["clock_v"][(copy, net)]
                count, mean, _ = stackup["pins"][(copy, net)]
                total, top_part, own_part, cell, x, y, reach = stackup["located"][(copy, net)]
                lines.append(f"  {net} {copy}: top drop over its {count} supply pins {1000 * mean:.2f} mV mean, "
                             f"{1000 * at_pins:.2f} mV worst; its own clock cells {1000 * own:.2f} mV worst")
                lines.append(f"  {net} {copy}: upper bound, worst pin + worst own clock cell, "
                             f"{1000 * (at_pins + own):.2f} mV ({percent(at_pins + own):.3f}%), not judged")
                lines.append(f"  {net} {copy}: worst clock cell {cell} at ({x:.3f}, {y:.3f}) um, "
                             f"top {1000 * top_part:.2f} mV at the nearest pin + own {1000 * own_part:.2f} mV; "
                             f"every clock cell within {reach:.2f} um of a pin")
                judge(f"{net} {copy} clock cells, top at the nearest pin + own, {scale}x", total,
                      CLOCK_LIMIT_PCT[scale])

    failed = verdicts.count("FAIL")
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'}: {len(verdicts) - failed} of {len(verdicts)} limits met")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
