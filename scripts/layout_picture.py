# ----------------------------------------------------------------------------
# layout_picture.py  Wires and drawing of the routed layout pictures
# ----------------------------------------------------------------------------

import re

import numpy

BACKGROUND = (24, 24, 28)
CORE_CELL = (70, 70, 78)
MACRO = (52, 70, 110)
WIRE = {"M2": (60, 90, 120), "M3": (110, 70, 70), "M4": (70, 110, 70),
        "M5": (120, 110, 60), "M6": (100, 70, 120), "M7": (70, 115, 115)}

NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")


def def_units(path):
    """Database units per micron of a DEF"""
    return int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(path).read(4096)).group(1))


def net_section(path, caller):
    """Text of the NETS section of a DEF"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{caller}: no NETS section in {path}")
    return section.group(1)


def read_wires(path, units, caller):
    """Wire paths of every net as lists of (layer, points)"""
    wires = {}
    for net in NET.finditer(net_section(path, caller)):
        paths = []
        for segment in SEGMENT.finditer(net.group(2)):
            points = []
            last = (0, 0)
            for x, y in POINT.findall(segment.group(2)):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append((point[0] / units, point[1] / units))
                last = point
            paths.append((segment.group(1), points))
        wires[net.group(1)] = paths
    return wires


class Canvas:
    """A window of the layout, given as (left, bottom, right, top) in um,
    drawn width pixels wide"""

    def __init__(self, view, width, sizes, components):
        self.left_edge, self.bottom_edge, right_edge, top_edge = view
        self.width = width
        self.scale = width / (right_edge - self.left_edge)
        self.height = int(round((top_edge - self.bottom_edge) * self.scale))
        self.image = numpy.zeros((self.height, width, 3), dtype=numpy.uint8)
        self.image[:, :] = BACKGROUND
        self.sizes = sizes
        self.components = components

    def box(self, x, y, w, h, colour, grow=0):
        left = int((x - self.left_edge) * self.scale) - grow
        right = max(int((x + w - self.left_edge) * self.scale), left + 1) + grow
        top = self.height - int((y + h - self.bottom_edge) * self.scale) - grow
        bottom = max(self.height - int((y - self.bottom_edge) * self.scale), top + 1) + grow
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left < right and top < bottom:
            self.image[top:bottom, left:right] = colour

    def cell(self, name, colour, grow=0):
        master, x, y, orient = self.components[name]
        w, h = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        self.box(x, y, w, h, colour, grow)

    def line(self, points, colour, weight):
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            half = weight / self.scale / 2
            self.box(min(ax, bx) - half, min(ay, by) - half, abs(bx - ax) + 2 * half, abs(by - ay) + 2 * half, colour)

    def signal_wires(self, wires):
        for paths in wires.values():
            for layer, points in paths:
                if layer in WIRE:
                    self.line(points, WIRE[layer], 1)
