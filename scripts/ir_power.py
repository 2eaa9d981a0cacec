#!/usr/bin/env python3
# Power of the drop analysis against the sign-off

import argparse
import csv
import re
import sys

GROUPS = ("registers", "clock gates", "clock buffers", "xor cells", "other logic", "macros")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
XOR = re.compile(r"^X(N)?OR")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload)")


def fail(message):
    print(f"ir_power: error: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("fakeram") or cell == "apus_probe":
        return "macros"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if CLOCK_BUFFER.match(instance):
        return "clock buffers"
    if XOR.match(cell):
        return "xor cells"
    return "other logic"


# Read an instance power table into total watts by instance and cell
def read_table(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    with stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                rows[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {path}: {row}")
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def totals(rows):
    sums = dict.fromkeys(GROUPS, 0.0)
    for instance, (cell, watts) in rows.items():
        sums[group_of(instance, cell)] += watts
    return sums


def main():
    parser = argparse.ArgumentParser(description="power of the drop analysis against the sign-off's")
    parser.add_argument("--probe", required=True, help="partition run folder with instances_COPY.tsv")
    parser.add_argument("--top", required=True, help="top run folder with instances.tsv")
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--signoff-probe", required=True, help="the sign-off's instance table of the partition")
    parser.add_argument("--signoff-top", required=True, help="the sign-off's instance table of the top")
    parser.add_argument("--label", required=True, help="name of the analysis's activity")
    parser.add_argument("--rank", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both levels of both sides
    signoff = {"apus_probe": read_table(arguments.signoff_probe), "apus_edm": read_table(arguments.signoff_top)}
    project = {copy: read_table(f"{arguments.probe}/instances_{copy}.tsv") for copy in arguments.copies}
    project["top"] = read_table(f"{arguments.top}/instances.tsv")
    for copy in arguments.copies:
        if set(project[copy]) != set(signoff["apus_probe"]):
            fail(f"{copy} and the sign-off's partition table name different instances")
    if set(project["top"]) != set(signoff["apus_edm"]):
        fail("the top's table and the sign-off's name different instances")

    # Compare group by group
    lines = [f"Power by group in mW, {arguments.label} activity against the sign-off's per-pin annotation",
             "(the timer's Liberty power; the drop solve gives every bank and flow-table macro 6 mW instead)", ""]
    header = f"{'level':<22}" + "".join(f"{group:>14}" for group in GROUPS) + f"{'cells':>10}"
    lines.append(header)
    rows = [("apus_probe sign-off", signoff["apus_probe"])]
    rows += [(f"apus_probe {copy}", project[copy]) for copy in arguments.copies]
    rows += [("apus_edm sign-off", signoff["apus_edm"]), ("apus_edm top", project["top"])]
    for label, table in rows:
        sums = totals(table)
        cells = sum(watts for group, watts in sums.items() if group != "macros")
        lines.append(f"{label:<22}" + "".join(f"{1000 * sums[group]:>14.3f}" for group in GROUPS)
                     + f"{1000 * cells:>10.3f}")
        print(lines[-1], flush=True)

    # Find where the first copy and the top part from the sign-off
    for label, mine, theirs in ((arguments.copies[0], project[arguments.copies[0]], signoff["apus_probe"]),
                                ("top", project["top"], signoff["apus_edm"])):
        by_cell = {}
        gap = 0.0
        for instance, (cell, watts) in mine.items():
            difference = watts - theirs[instance][1]
            gap += abs(difference)
            base = cell
            if re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
                base = re.sub(r"(x\d+(p\d+)?(f|DC)?)?_ASAP7_75t_(R|L|SL)$", "", cell)
            by_cell[base] = by_cell.get(base, 0.0) + difference
        lines += ["", f"{label}: {1000 * gap:.3f} mW of absolute difference summed over instances; cell kinds "
                  f"with the largest difference ({arguments.label} minus sign-off):"]
        for base, difference in sorted(by_cell.items(), key=lambda item: -abs(item[1]))[:arguments.rank]:
            lines.append(f"  {base:<16} {1000 * difference:+9.3f} mW")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ir_power: wrote {arguments.out}")


if __name__ == "__main__":
    main()
