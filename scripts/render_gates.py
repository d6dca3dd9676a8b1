#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# render_gates.py  Routed picture with the macro clock gates marked
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from render_changes import read_def, read_sizes, write_png  # noqa: E402
from render_spares import read_wires  # noqa: E402

BACKGROUND = (24, 24, 28)
CORE_CELL = (70, 70, 78)
MACRO = (52, 70, 110)
WIRE = {"M2": (60, 90, 120), "M3": (110, 70, 70), "M4": (70, 110, 70),
        "M5": (120, 110, 60), "M6": (100, 70, 120), "M7": (70, 115, 115)}
GATE = (255, 60, 60)
BUFFER = (250, 170, 40)
BRANCH = (255, 255, 90)

NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_connections(path):
    """Instance and pin pairs of every net"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"render gates: no NETS section in {path}")
    nets = {}
    for net in NET.finditer(section.group(1)):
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
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(args.def_file).read(4096)).group(1))
    wires = read_wires(args.def_file, units)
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

    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x, y, w, h, colour, grow=0):
        left = int((x - x0) * scale) - grow
        right = max(int((x + w - x0) * scale), left + 1) + grow
        top = height - int((y + h - y0) * scale) - grow
        bottom = max(height - int((y - y0) * scale), top + 1) + grow
        left, right = max(left, 0), min(right, args.width)
        top, bottom = max(top, 0), min(bottom, height)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    def cell(name, colour, grow=0):
        master, x, y, orient = components[name]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box(x, y, w, h, colour, grow)

    def line(points, colour, weight):
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            half = weight / scale / 2
            box(min(ax, bx) - half, min(ay, by) - half, abs(bx - ax) + 2 * half, abs(by - ay) + 2 * half, colour)

    for name, (master, _, _, _) in components.items():
        if master.startswith("fake"):
            cell(name, MACRO)
        elif master in sizes and not re.search(r"FILLER|TAPCELL|DECAP", master):
            cell(name, CORE_CELL)
    for paths in wires.values():
        for layer, points in paths:
            if layer in WIRE:
                line(points, WIRE[layer], 1)
    for net in branches:
        for layer, points in wires.get(net, []):
            line(points, BRANCH, 3)
    for name in buffers:
        cell(name, BUFFER, grow=3)
    for name in gates:
        cell(name, GATE, grow=4)

    write_png(args.output, image)
    print(f"render gates: {args.output} written, {len(set(gates))} macro clock gates, {len(set(buffers))} leaf buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
