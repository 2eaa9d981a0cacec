#!/usr/bin/env python3
# Partition drop of the project against the sign-off's

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
DROP_ITEM = re.compile(r"^([0-9.]+) % .*?, ([0-9.]+) mV at (\S+) ")


def fail(message):
    print(f"ir_reconcile: error: {message}", file=sys.stderr)
    sys.exit(2)


def say(message):
    print(f"ir_reconcile: {message}", flush=True)


def load_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return digest.hexdigest()


def check_layout(report, report_path, layout):
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        fail(f"{report_path} does not list {layout} among its inputs")
    if recorded != sha256(layout):
        fail(f"{report_path} was made from another {layout}, so its power and drop belong to another layout")


# Turn the sign-off's instance powers into a table of watts
def power_command(arguments):
    report = load_json(arguments.report)
    check_layout(report, arguments.report, arguments.layout)
    try:
        with open(arguments.limits, "rb") as stream:
            macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {arguments.limits}: {error}")
    expected = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if expected is None:
        fail(f"{arguments.report} gives no power_mw")

    # Add each macro's fixed power to its Liberty power, as the sign-off configuration asks
    total, count, added = 0.0, 0, 0
    try:
        stream = open(arguments.instances)
    except OSError as error:
        fail(f"cannot read {arguments.instances}: {error}")
    with stream, open(arguments.out, "w") as out:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            fail(f"{arguments.instances} has no instance, cell and total_w columns")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"unparsed line in {arguments.instances}: {row}")
            if row["cell"] in macro_mw:
                watts += macro_mw[row["cell"]] / 1000
                added += 1
            out.write(f"{row['instance']}\t{watts:.9e}\n")
            total += watts
            count += 1
    if count == 0:
        fail(f"{arguments.instances} lists no instances")
    if abs(1000 * total / expected - 1) > 1e-4:
        fail(f"the table adds up to {1000 * total:.3f} mW, but the sign-off reports {expected:.3f} mW")
    say(f"{count} instances, {added} macros with their fixed power added, {1000 * total:.2f} mW in all, "
        f"as the sign-off reports")


def read_voltages(path):
    table = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            fail(f"{path} is not a voltage file")
        for row in rows:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {','.join(row)}")
            table[row[0].replace("\\", "")] = float(row[5])
    if not table:
        fail(f"{path} lists no instances")
    return table


def worst(table, rail):
    name = max(table, key=lambda key: abs(rail - table[key]))
    return abs(rail - table[name]), name


# Compare the four runs with the sign-off's own solve
def table_command(arguments):
    report = load_json(arguments.report)
    check_layout(report, arguments.report, arguments.layout)
    ir = report.get("checks", {}).get("ir", {})
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}
    runs = {("project", "own"): arguments.project_own, ("project", "pins"): arguments.project_pins,
            ("signoff", "own"): arguments.signoff_own, ("signoff", "pins"): arguments.signoff_pins}
    supply = arguments.supply
    lines = [f"Partition drop at virus power, typical corner, supply {supply} V, the activity of {arguments.copy}"]
    result = {}
    for net in NETS:
        rail = supply if net == "VDD" else 0.0
        match = DROP_ITEM.match(items.get(f"drop/{net}", ""))
        if not match:
            fail(f"{arguments.report} has no readable drop/{net} item")
        signoff_table = read_voltages(f"{arguments.signoff_ir}/{net}.voltage.csv")
        signoff_worst, signoff_name = worst(signoff_table, rail)
        if abs(1000 * signoff_worst - float(match.group(2))) > 0.006:
            fail(f"the sign-off's {net} voltage file gives {1000 * signoff_worst:.3f} mV, "
                 f"its report {match.group(2)} mV")
        tables = {}
        for key, folder in runs.items():
            copy = arguments.copy if key[0] == "project" else "signoff"
            tables[key] = read_voltages(f"{folder}/ir_{net}_{copy}.csv")
            if set(tables[key]) != set(signoff_table):
                fail(f"{folder}/ir_{net}_{copy}.csv and the sign-off's voltage file name different instances")
            result[key + (net,)] = worst(tables[key], rail)

        # The feed columns must be the same solve, or the solver did not feed the block at its pins
        for power in ("project", "signoff"):
            own, pins = tables[(power, "own")], tables[(power, "pins")]
            largest = max(abs(own[name] - pins[name]) for name in own)
            lines.append(f"feed {net} {power}: the two feeds differ by at most {1e6 * largest:.1f} uV "
                         f"at any instance")
            result[(power, "feed", net)] = largest

        # Compare the run with the sign-off's power and feed instance by instance
        mine = tables[("signoff", "pins")]
        differences = [mine[name] - signoff_table[name] for name in mine]
        largest = max(differences, key=abs)
        mean_mine = sum(abs(rail - value) for value in mine.values()) / len(mine)
        mean_signoff = sum(abs(rail - value) for value in signoff_table.values()) / len(signoff_table)
        result[("reference", net)] = (signoff_worst, signoff_name)
        lines.append(f"signoff {net}: {1000 * signoff_worst:.3f} mV ({100 * signoff_worst / supply:.3f}%) at "
                     f"{signoff_name}; the project's solve with the sign-off's power and feed "
                     f"{1000 * result[('signoff', 'pins', net)][0]:.3f} mV at {result[('signoff', 'pins', net)][1]}")
        lines.append(f"signoff {net}: mean drop {1e6 * mean_signoff:.1f} uV in the sign-off, {1e6 * mean_mine:.1f} uV "
                     f"in the project's solve; the largest difference at one instance is {1e6 * largest:+.1f} uV")

    lines.append("")
    lines.append("Worst drop in mV (percent of the supply):")
    lines.append(f"{'power':<28} {'feed':<26} {'VDD':>16} {'VSS':>16}")
    labels = {"project": f"project ({arguments.copy})", "signoff": "sign-off (its instances)",
              "own": "project (solver's own)", "pins": "sign-off (M6 pin shapes)"}
    for power in ("project", "signoff"):
        for feed in ("own", "pins"):
            cells = [f"{1000 * result[(power, feed, net)][0]:.3f} ({100 * result[(power, feed, net)][0] / supply:.3f}%)"
                     for net in NETS]
            lines.append(f"{labels[power]:<28} {labels[feed]:<26} {cells[0]:>16} {cells[1]:>16}")
    cells = [f"{1000 * result[('reference', net)][0]:.3f} ({100 * result[('reference', net)][0] / supply:.3f}%)"
             for net in NETS]
    lines.append(f"{'sign-off check':<28} {'sign-off (M6 pin shapes)':<26} {cells[0]:>16} {cells[1]:>16}")

    # Split the gap between the project's figure and the sign-off's
    lines.append("")
    for net in NETS:
        start = result[("project", "own", net)][0]
        end = result[("reference", net)][0]
        power_part = start - result[("signoff", "own", net)][0]
        feed_part = result[("signoff", "own", net)][0] - result[("signoff", "pins", net)][0]
        rest = result[("signoff", "pins", net)][0] - end
        gap = start - end
        lines.append(f"split {net}: gap {1000 * gap:.3f} mV, power {1000 * power_part:.3f} mV "
                     f"({100 * power_part / gap:.1f}%), feed {1000 * feed_part:.3f} mV ({100 * feed_part / gap:.1f}%), "
                     f"solver {1000 * rest:.3f} mV ({100 * rest / gap:.1f}%)")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="partition drop of the project against the sign-off's")
    commands = parser.add_subparsers(dest="command", required=True)
    power = commands.add_parser("power", help="table of the sign-off's instance powers")
    power.add_argument("--report", required=True, help="the sign-off's report.json")
    power.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    power.add_argument("--limits", required=True, help="limits file with the fixed macro powers")
    power.add_argument("--layout", required=True, help="the DEF that the sign-off read")
    power.add_argument("--out", required=True)
    table = commands.add_parser("table", help="the four runs against the sign-off's solve")
    table.add_argument("--report", required=True)
    table.add_argument("--layout", required=True)
    table.add_argument("--signoff-ir", required=True, help="the sign-off's ir folder")
    table.add_argument("--copy", required=True, help="the copy whose activity the project's runs take")
    table.add_argument("--project-own", required=True)
    table.add_argument("--project-pins", required=True)
    table.add_argument("--signoff-own", required=True)
    table.add_argument("--signoff-pins", required=True)
    table.add_argument("--supply", type=float, required=True)
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "power":
        power_command(arguments)
    else:
        table_command(arguments)


if __name__ == "__main__":
    main()
