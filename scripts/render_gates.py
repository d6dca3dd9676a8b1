#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# render_gates.py  Routed picture with the macro clock gates marked
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import CORE_CELL, MACRO, NET, Canvas, def_units, net_section, read_wires  # noqa: E402
from render_changes import read_def, read_sizes, write_png  # noqa: E402

GATE = (255, 60, 60)
BUFFER = (250, 170, 40)
BRANCH = (255, 255, 90)

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    """Instance and pin pairs of every net"""
    nets = {}
    for net in NET.finditer(net_section(path, "render gates")):
        head = net.group(2).split("+")[0]
        nets[net.group(1)] = PIN.findall(head)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout with its macro clock gates marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gates", type=int, required=True, help="number of macro clock gates expected")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    wires = read_wires(args.def_file, def_units(args.def_file), "render gates")
    nets = read_connections(args.def_file)

    # A macro gate drives the leaf buffer of a macro clock pin
    driven = {}
    for net, pins in nets.items():
        for name, pin in pins:
            if pin in ("Y", "GCLK"):
                driven[name] = net
    gates, buffers, branches = [], [], []
    for gate, net in driven.items():
        if not components.get(gate, ("",))[0].startswith("ICG"):
            continue
        for load, pin in nets[net]:
            branch = driven.get(load)
            if pin != "A" or not components.get(load, ("",))[0].startswith("BUF") or branch is None:
                continue
            if any(components.get(name, ("",))[0].startswith("fake") for name, _ in nets[branch]):
                gates.append(gate)
                buffers.append(load)
                branches += [net, branch]
    if len(set(gates)) != args.gates:
        raise SystemExit(f"render gates: {len(set(gates))} macro clock gates found, {args.gates} expected")

    canvas = Canvas((x0, y0, x1, y1), args.width, sizes, components)
    for name, (master, _, _, _) in components.items():
        if master.startswith("fake"):
            canvas.cell(name, MACRO)
        elif master in sizes and not re.search(r"FILLER|TAPCELL|DECAP", master):
            canvas.cell(name, CORE_CELL)
    canvas.signal_wires(wires)
    for net in branches:
        for layer, points in wires.get(net, []):
            canvas.line(points, BRANCH, 3)
    for name in buffers:
        canvas.cell(name, BUFFER, grow=3)
    for name in gates:
        canvas.cell(name, GATE, grow=4)

    write_png(args.output, canvas.image)
    print(f"render gates: {args.output} written, {len(set(gates))} macro clock gates, {len(set(buffers))} leaf buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
