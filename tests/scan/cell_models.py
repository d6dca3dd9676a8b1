#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Simulation models of the standard cells from Liberty
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Yosys leaves out the integrated clock gates, whose state is a statetable.
# Their model is written here from the pin roles that Liberty gives them.
def clock_gate_cells(text):
    cells = []
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind:
            continue
        if kind.group(1) != "latch_posedge_precontrol":
            sys.exit(f"cell models: {name} is a clock gate of kind {kind.group(1)}")
        roles = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            role = re.search(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true", pin.group(2))
            if role:
                roles[role.group(1)] = pin.group(1)
        if set(roles) != {"clock", "enable", "test", "out"}:
            sys.exit(f"cell models: {name} lacks a clock gate pin role ({sorted(roles)})")
        cells.append((name, roles))
    return cells


def clock_gate_model(name, roles):
    clock, enable, test, out = (roles[k] for k in ("clock", "enable", "test", "out"))
    return "\n".join([
        f"module {name} ({clock}, {enable}, {test}, {out});",
        f"  input  {clock};",
        f"  input  {enable};",
        f"  input  {test};",
        f"  output {out};",
        "  reg    enable_latch;",
        "",
        f"  always @({clock} or {enable} or {test})",
        f"    if (!{clock})",
        f"      enable_latch <= {enable} | {test};",
        "",
        f"  assign {out} = {clock} & enable_latch;",
        "endmodule",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    # Logic and flops
    missing = [str(lib) for lib in args.libraries if not lib.is_file()]
    if missing:
        sys.exit(f"cell models: missing Liberty {' '.join(missing)}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    logic_file = args.output.with_suffix(".logic.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.libraries)
    script = f"{reads}; proc; opt_clean; write_verilog -noattr {logic_file}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not logic_file.is_file():
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("cell models: Liberty to Verilog failed")

    # Clock gates
    gates = []
    for lib in args.libraries:
        gates += clock_gate_cells(read_text(lib))

    models = logic_file.read_text() + "\n" + "\n".join(clock_gate_model(*gate) for gate in gates)

    # Tap, fill and decap cells have no Liberty and no pins in the netlist
    physical = []
    if args.netlist:
        modelled = set(re.findall(r"^module\s+(\w+)", models, re.M))
        instances = re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", args.netlist.read_text(), re.M)
        physical = sorted(set(instances) - modelled)
        models += "\n".join(f"module {name} ();\nendmodule\n" for name in physical)
    args.output.write_text(models)
    logic_file.unlink()
    count = len(re.findall(r"^module ", models, re.M))
    print(f"cell models: {count} cells, {len(gates)} clock gates, {len(physical)} physical only,"
          f" in {args.output}")


if __name__ == "__main__":
    main()
