#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutate import load_cases, write_mutant  # noqa: E402

TOOLS = Path(__file__).resolve().parent
CELL_LIBRARIES = [
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
]
MACRO_LIBRARY = "fakeram_256x128.lib"
THREADS = "4"
PERIOD_PS = "855"
# The checker's own budget is in the job files; this only stops a hung process.
PROCESS_TIMEOUT_S = 1800
RELATION_JOB = "mutant_job_relation.yaml"
STARTS = {
    "mutant_job_replace.yaml": "each start state of either unit matched by one of the other",
    "mutant_job_reset.yaml": "after one reset cycle",
    RELATION_JOB: "each start state of either unit matched by one of the other, under the case's relation",
}


class RunError(Exception):
    pass


def say(text):
    print(f"mutant-proofs: {text}", flush=True)


def run(command, log, cwd=None):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=PROCESS_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.monotonic() - start


def library_names():
    return [name.removesuffix(".gz") for name in CELL_LIBRARIES + [MACRO_LIBRARY]]


def unpack_libraries(lib_dir):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RunError("FLOW_HOME is not set")
    source_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    lib_dir.mkdir(parents=True, exist_ok=True)
    for name in CELL_LIBRARIES + [MACRO_LIBRARY]:
        source = source_dir / name
        target = lib_dir / name.removesuffix(".gz")
        if target.exists():
            continue
        if not source.exists():
            raise RunError(f"missing library {source}")
        if name.endswith(".gz"):
            with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(source, target)


def link_tree(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, copy_function=os.link)


def build(unit_name, unit, sources, folder, lib_dir):
    """Write the reference and the netlist of one version of a unit into folder."""
    folder.mkdir(parents=True, exist_ok=True)
    libraries = library_names()

    # Write the reference
    command = ["gatesyn", "ref", "--top", unit_name,
               "--lib", str(lib_dir / libraries[0]), "--lib", str(lib_dir / libraries[-1]),
               "--findings", str(folder / "ref.findings"), "-o", str(folder / "ref.v")] + sources
    status, seconds = run(command, folder / "ref.log")
    if status != 0 or not (folder / "ref.v.boxes").exists():
        raise RunError(f"reference of {folder.name} failed (exit {status}), see {folder / 'ref.log'}")

    # Synthesize the netlist
    command = ["gatesyn", "--top", unit_name]
    for name in libraries:
        command += ["--lib", str(lib_dir / name)]
    command += ["--same-polarity", "--provable", "--registers", "keep", "--period", PERIOD_PS,
                "--threads", THREADS, "--stages", str(folder / "stages"), "-o", str(folder / "net.v")]
    if unit.get("reset"):
        command += ["--reset", unit["reset"]]
    status, more = run(command + sources, folder / "synth.log")
    if status != 0 or not (folder / "net.v").exists():
        raise RunError(f"synthesis of {folder.name} failed (exit {status}), see {folder / 'synth.log'}")
    return seconds + more


def register_names(reference):
    """Map each register cell of a reference to the net on its Q pin."""
    pattern = re.compile(r"\)\s+(\S+)\s+\((?:\s*\.\w+\([^)]*\),)*?\s*\.Q\(([^)]+)\)")
    return dict(pattern.findall(Path(reference).read_text()))


def leaf_name(name, registers):
    cell, _, rest = name.partition("[")
    for pin in (":q", ":data"):
        if name.endswith(pin) and cell in registers:
            return registers[cell] + "[" + rest.removesuffix(pin)
    return name


def counterexample(report, golden_label, candidate_label, registers):
    failing = report.get("diagnosis", {}).get("failing", [])
    differences = report.get("comparison", {}).get("differences", [])
    if not failing and not differences:
        return report.get("why", "no counterexample in the report")
    point = failing[0]["golden"] if failing else differences[0]["golden"]
    text = f"{point} differs"
    if point.endswith(":data") and differences:
        # Name the port, since the candidate's register may hold the complement of the golden's
        text = f"{differences[0]['golden']} differs"
    elif failing and len(failing[0].get("values", [])) == 2:
        golden_value, candidate_value = failing[0]["values"]
        text = f"{point} is {golden_value} in the {golden_label} and {candidate_value} in the {candidate_label}"
    if differences:
        text += f" in frame {differences[0].get('frames')}"
    if point.endswith(":data") and differences:
        text += f", first at the input of {leaf_name(point, registers)}"
    if failing and failing[0].get("leaves"):
        leaves = ", ".join(f"{leaf_name(name, registers)}={value}"
                           for name, value in failing[0]["leaves"].items())
        text += f", with {leaves}"
    return text


def prove(folder, name, template, unit_name, unit, golden, candidate, hints, labels):
    """Run one proof in folder and return its outcome as a dict."""
    text = (TOOLS / template).read_text()
    libraries = ", ".join(f"'in/lib/{library}'" for library in library_names())
    for key, value in {"@GOLDEN@": golden, "@CANDIDATE@": candidate, "@TOP@": unit_name,
                       "@LIBS@": libraries, "@HINTS@": hints, "@NAME@": name,
                       "@RESET@": unit.get("reset", "")}.items():
        text = text.replace(key, value)
    if "@" in text:
        raise RunError(f"{folder / (name + '.yaml')}: a placeholder is left")
    text += "".join(f"{line}\n" for line in unit.get("job_lines", []))
    (folder / f"{name}.yaml").write_text(text)
    report_path = folder / f"{name}.json"
    report_path.unlink(missing_ok=True)

    status, seconds = run(["eqcheck", "--config", f"{name}.yaml"], folder / f"{name}.out", cwd=folder)
    if status is None:
        return {"status": None, "verdict": "UNDECIDED", "seconds": seconds,
                "why": f"stopped after {PROCESS_TIMEOUT_S} s"}
    if not report_path.exists():
        raise RunError(f"{name} in {folder} wrote no report (exit {status})")
    report = json.loads(report_path.read_text())
    if report.get("exit_code") != status:
        raise RunError(f"{name} in {folder}: exit {status} but the report says {report.get('exit_code')}")
    outcome = {"status": status, "seconds": seconds, "claim": report.get("claim", ""),
               "why": report.get("why", "")}
    if status == 0:
        outcome["verdict"] = "PROVEN"
    elif status == 1:
        outcome["verdict"] = "REFUTED"
        outcome["counterexample"] = counterexample(report, *labels, register_names(folder / golden))
    elif status == 2:
        outcome["verdict"] = "UNDECIDED"
    else:
        raise RunError(f"{name} in {folder} could not run (exit {status}): {report.get('why', '')}")
    return outcome


def show(case_name, step, outcome):
    line = f"{case_name}: {step}: {outcome['verdict'].lower()} in {outcome['seconds']:.0f} s"
    if outcome["verdict"] == "REFUTED":
        line += f": {outcome['counterexample']}"
    elif outcome["verdict"] == "UNDECIDED":
        line += f": {outcome['why']}"
    say(line)


def relation_hints(folder, step, stages, relation):
    """Write the candidate's stage hints with the case's relation added, in a folder of their own."""
    name = f"{step}_relation"
    target = folder / "in" / name
    link_tree(folder / stages, target)
    hints = target / "hints.lec"
    text = hints.read_text().rstrip("\n") + "\n" + relation.rstrip("\n") + "\n"

    # Replace the link, which shares its data with the stages
    hints.unlink()
    hints.write_text(text)
    return f"in/{name}"


def prepare_original(unit_name, unit, out_dir, lib_dir):
    """Build and check the original unit once, in a folder of its own."""
    folder = out_dir / f"original_{unit_name}"
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "in").mkdir(parents=True)
    link_tree(lib_dir, folder / "in" / "lib")
    say(f"{unit_name}: building the original")
    seconds = build(unit_name, unit, unit["sources"], folder / "in" / "original", lib_dir)
    say(f"{unit_name}: reference and netlist written in {seconds:.0f} s")
    outcome = prove(folder, "original_own", "mutant_job_replace.yaml", unit_name, unit,
                    "in/original/ref.v", "in/original/net.v", "in/original/stages",
                    ("original", "original's netlist"))
    show(unit_name, "original netlist against its own reference", outcome)
    return folder, outcome


def run_case(case, unit, original_folder, original_own, out_dir, lib_dir):
    name = case["name"]
    unit_name = case["unit"]
    relation = case.get("relation")
    if (case["job"] == RELATION_JOB) != bool(relation):
        raise RunError(f"{name}: a relation goes with {RELATION_JOB} and with no other job")
    folder = out_dir / name
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "in").mkdir(parents=True)
    link_tree(lib_dir, folder / "in" / "lib")
    link_tree(original_folder / "in" / "original", folder / "in" / "original")

    # Write the mutated copy and build it
    copy = write_mutant(case, folder / "in" / "mutant" / "src")
    say(f"{name}: {case['file']} written to {copy} with its one change")
    sources = [str(copy) if source == case["file"] else source for source in unit["sources"]]
    seconds = build(unit_name, unit, sources, folder / "in" / "mutant", lib_dir)
    say(f"{name}: reference and netlist of the mutant written in {seconds:.0f} s")

    # Prove each netlist against each reference
    steps = [
        ("mutant_own", "mutant netlist against its own reference", "mutant_job_replace.yaml",
         "in/mutant/ref.v", "in/mutant/net.v", "in/mutant/stages", ("mutant", "mutant's netlist")),
        ("forward", "mutant netlist against the original reference", case["job"],
         "in/original/ref.v", "in/mutant/net.v", "in/mutant/stages", ("original", "mutant")),
        ("reverse", "original netlist against the mutant reference", case["job"],
         "in/mutant/ref.v", "in/original/net.v", "in/original/stages", ("mutant", "original")),
    ]
    outcomes = {"original_own": original_own}
    for step, text, template, golden, candidate, hints, labels in steps:
        if relation and template == RELATION_JOB:
            hints = relation_hints(folder, step, hints, relation)
            say(f"{name}: relation added to the stage hints in {hints}")
        say(f"{name}: proving the {text} ({template})")
        outcomes[step] = prove(folder, step, template, unit_name, unit, golden, candidate, hints, labels)
        show(name, text, outcomes[step])

    # Judge the pair of cross proofs, once both netlists stand for their RTL
    own = [outcomes["original_own"], outcomes["mutant_own"]]
    cross = [outcomes["forward"], outcomes["reverse"]]
    if any(outcome["verdict"] != "PROVEN" for outcome in own):
        verdict = "UNDECIDED"
        detail = "a netlist was not proven equal to its own RTL"
    elif all(outcome["verdict"] == "PROVEN" for outcome in cross):
        verdict = "PROVEN"
        detail = f"both ways, {STARTS[case['job']]}"
    elif any(outcome["verdict"] == "REFUTED" for outcome in cross):
        verdict = "REFUTED"
        refuted = next(outcome for outcome in cross if outcome["verdict"] == "REFUTED")
        detail = refuted["counterexample"]
    else:
        verdict = "UNDECIDED"
        detail = "; ".join(outcome["why"] for outcome in cross if outcome["verdict"] == "UNDECIDED")
    return {"name": name, "kind": case["kind"], "mutant": case.get("mutant", ""), "unit": unit_name,
            "expect": case["expect"], "verdict": verdict, "detail": detail, "steps": outcomes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(TOOLS / "mutant_cases.yaml"))
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    # Work in the real folder, since the checker refuses a path through a link
    out_dir = Path(os.path.realpath(args.out_dir))
    out_dir.mkdir(parents=True, exist_ok=True)
    units, cases = load_cases(os.path.realpath(args.cases))
    os.chdir(TOOLS.parent)
    chosen = [cases[name] for name in args.only] if args.only else list(cases.values())
    say(f"{len(chosen)} cases from {args.cases} in {out_dir}")

    results = []
    try:
        lib_dir = out_dir / "lib"
        unpack_libraries(lib_dir)
        originals = {}
        for case in chosen:
            unit_name = case["unit"]
            if unit_name not in originals:
                originals[unit_name] = prepare_original(unit_name, units[unit_name], out_dir, lib_dir)
            original_folder, original_own = originals[unit_name]
            results.append(run_case(case, units[unit_name], original_folder, original_own, out_dir, lib_dir))
    except (RunError, ValueError, OSError, KeyError) as error:
        say(f"ERROR: {error}")
        say("FAIL: the proofs could not all run")
        return 1

    # Report one line per case
    lines = []
    for result in results:
        label = f"{result['kind']} {result['mutant']}".strip()
        match = "as expected" if result["verdict"].lower() == result["expect"] else \
            f"NOT as expected ({result['expect']})"
        lines.append(f"RESULT {result['name']} ({label}, {result['unit']}): {result['verdict']}, {match}: "
                     f"{result['detail']}")
    (out_dir / "results.txt").write_text("\n".join(lines) + "\n")
    (out_dir / "results.json").write_text(json.dumps(results, indent=2) + "\n")
    for line in lines:
        say(line)

    mutants = [result for result in results if result["kind"] == "mutant"]
    controls = [result for result in results if result["kind"] == "control"]
    counts = {verdict: sum(result["verdict"] == verdict for result in mutants)
              for verdict in ("PROVEN", "REFUTED", "UNDECIDED")}
    refuted_controls = sum(result["verdict"] == "REFUTED" for result in controls)
    say(f"mutants: {counts['PROVEN']} proven, {counts['REFUTED']} refuted, {counts['UNDECIDED']} undecided; "
        f"controls: {refuted_controls} of {len(controls)} refuted")

    failed = False
    uncontrolled = sorted({result["unit"] for result in mutants} - {result["unit"] for result in controls})
    if uncontrolled:
        say(f"FAIL: no control case ran for {', '.join(uncontrolled)}")
        failed = True
    if refuted_controls != len(controls):
        say("FAIL: a control case was not refuted, so the proofs cannot be trusted to see a difference")
        failed = True
    if any(result["verdict"].lower() != result["expect"] for result in results):
        say("FAIL: a verdict differs from the one the cases file records")
        failed = True
    if not failed:
        say("PASS: every verdict is the recorded one and every control was refuted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
