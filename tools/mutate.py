#!/usr/bin/env python3
# Mutated copy of one source

import argparse
import sys
from pathlib import Path

import yaml


def load_cases(path):
    table = yaml.safe_load(Path(path).read_text())
    cases = {case["name"]: case for case in table["cases"]}
    return table["units"], cases


def write_mutant(case, out_dir):
    """Write the case's source with its one substitution into out_dir and return the copy's path."""
    source = Path(case["file"])
    text = source.read_text()
    count = text.count(case["pattern"])
    if count != 1:
        raise ValueError(f"{case['name']}: the pattern occurs {count} times in {source}, not once")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    copy = out_dir / source.name
    header = f"// Mutant {case['name']}: written by tools/mutate.py from {source}\n"
    copy.write_text(header + text.replace(case["pattern"], case["replace"]))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tools/mutant_cases.yaml")
    parser.add_argument("name")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    _, cases = load_cases(args.cases)
    if args.name not in cases:
        sys.exit(f"mutate: no case {args.name} in {args.cases}")
    try:
        copy = write_mutant(cases[args.name], args.out_dir)
    except (OSError, ValueError) as error:
        sys.exit(f"mutate: {error}")
    print(f"mutate: {args.name} written to {copy}")


if __name__ == "__main__":
    main()
