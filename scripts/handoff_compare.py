#!/usr/bin/env python3
"""Hand-off slack against sign-off"""

import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 1.0


def signoff_slack(report, kind, mode, corner):
    """Sign-off's slack in ps: the figure for setup and hold, the check item for the outputs."""
    if kind in ("setup", "hold"):
        name = f"{kind}_slack_{mode}_{corner}_ns"
        if name not in report["figures"]:
            raise KeyError(f"sign-off report has no figure {name}")
        return report["figures"][name] * 1000.0, name
    name = f"{kind}/{mode}/{corner}"
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            number = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
            if not number:
                raise ValueError(f"cannot read the slack of {name}: {item['text']}")
            return float(number.group(1)) * 1000.0, name
    raise KeyError(f"sign-off report has no slack item {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", type=pathlib.Path)
    parser.add_argument("results", type=pathlib.Path, nargs="+")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off folder of a level whose configuration has another name")
    args = parser.parse_args()
    folders = dict(entry.split("=", 1) for entry in args.folder)

    reports = {}
    passed = failed = 0
    print(f"{'level':<11}{'mode':<6}{'corner':<8}{'slack':<13}{'hand-off':>10}{'sign-off':>10}{'diff':>8}")
    for path in args.results:
        words = path.read_text().split()
        if len(words) != 11:
            raise ValueError(f"cannot read {path}")
        level, mode, corner = words[:3]
        measured = dict(zip(words[3::2], map(float, words[4::2])))
        if level not in reports:
            folder = folders.get(level, level)
            reports[level] = json.loads((args.signoff_dir / folder / "report.json").read_text())
        for kind in ("setup", "hold", "output_setup", "output_hold"):
            expected, name = signoff_slack(reports[level], kind, mode, CORNERS[corner])
            difference = measured[kind] - expected
            good = abs(difference) <= TOLERANCE_PS
            passed += good
            failed += not good
            print(f"{level:<11}{mode:<6}{corner:<8}{kind:<13}{measured[kind]:>10.3f}{expected:>10.3f}"
                  f"{difference:>+8.3f}{'' if good else '  FAIL ' + name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a comparison that cannot finish must not pass
        print(f"FAIL the comparison stopped: {error}")
        sys.exit(2)
