#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path

CLOCK_GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def kit_modules(model_dir):
    modules = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            missing = [port for port in order if port not in directions]
            if missing:
                sys.exit(f"scan_models: {name} in {path.name} has no direction for {missing}")
            modules[name] = [(port, directions[port]) for port in order]
    return modules


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        for master, _ in INSTANCE.findall(text):
            if master not in KEYWORDS:
                cells.add(master)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extern", action="append", default=[], help="a module that another source gives")
    parser.add_argument("--clock-gate", help="model that every clock gate cell is mapped onto")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Collect the kit's models and the netlists' cells
    modules = kit_modules(args.models)
    print(f"scan_models: {len(modules)} RVT models in {args.models}")
    if not modules:
        sys.exit("scan_models: no kit models found")
    cells = used_cells(args.netlists)
    defined = set()
    for netlist in args.netlists:
        defined.update(re.findall(r"^module\s+(\w+)", Path(netlist).read_text(), re.M))

    # Write an empty module for each physical cell and a wrapper for each other Vt and clock gate
    lines = ["// Cell wrappers written by scripts/scan_models.py", ""]
    wrappers = 0
    empties = 0
    unknown = []
    for cell in sorted(cells):
        if cell in defined or cell in args.extern:
            continue
        if PHYSICAL.match(cell):
            lines += [f"module {cell};", "endmodule", ""]
            empties += 1
            continue
        match = CELL.match(cell)
        # Run every clock gate as one model, whose ports all the kit's clock gates share
        if args.clock_gate and CLOCK_GATE.match(cell):
            if cell == args.clock_gate:
                continue
            ports = modules.get(f"{match.group(1)}_ASAP7_75t_R")
            if ports is None:
                unknown.append(cell)
                continue
            lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
            lines += [f"  {kind} {port};" for port, kind in ports]
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            lines += [f"  {args.clock_gate} base ({connections});", "endmodule", ""]
            wrappers += 1
            continue
        if not match:
            unknown.append(cell)
            continue
        base, vt = match.groups()
        reference = f"{base}_ASAP7_75t_R"
        if reference not in modules:
            unknown.append(cell)
            continue
        if vt == "R":
            continue
        ports = modules[reference]
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {reference} base ({connections});", "endmodule", ""]
        wrappers += 1

    # Refuse a cell without a model
    if unknown:
        sys.exit(f"scan_models: no model for {len(unknown)} cells: {' '.join(unknown)}")

    Path(args.out).write_text("\n".join(lines))
    print(f"scan_models: {len(cells)} cell types, {wrappers} wrappers and {empties} empty cells in {args.out}")


if __name__ == "__main__":
    main()
