#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_grid.py  Spare-module distances of candidate grids
# ----------------------------------------------------------------------------
# Usage: spare_grid.py --def DEF --lef LEF ... --grid PX,PY,OX,OY ...
#        [--margin 2.16] [--clearance 1.5] [--module-cells 10]
#
# Places grid points as the spare stage does (inside the core by the
# clearance, and outside every hard placement blockage and macro by it) and
# gives, for each grid, the share of spare cells and the worst and 95th
# percentile distance from a logic cell of the DEF to the nearest point.
# Points stand in for the modules, so the figures come within a few tenths
# of a micrometre of the spare check's on the spare stage's layout.

import argparse
import math
import re
import sys


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, boxes = [], []
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", components):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / unit, int(match.group(4)) / unit
        if master not in sizes:
            sys.exit(f"FAIL spare_grid: no LEF size for {master}")
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fake"):
            boxes.append((x, y, x + width, y + height))
        elif not re.match(r"(FILLER|spare_|TAP_|PHY_EDGE)", name):
            cells.append((x + width / 2, y + height / 2))
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in blockages.split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry:
                box = re.search(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry)
                boxes.append(tuple(int(value) / unit for value in box.groups()))
    return die, cells, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--grid", action="append", required=True, help="PX,PY,OX,OY in um")
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--clearance", type=float, default=1.5)
    parser.add_argument("--module-cells", type=int, default=10)
    args = parser.parse_args()

    die, cells, boxes = read_layout(args.layout, read_sizes(args.lef))
    if not cells:
        sys.exit("FAIL spare_grid: no logic cells in the layout")
    low_x, low_y = die[0] + args.margin, die[1] + args.margin
    high_x, high_y = die[2] - args.margin, die[3] - args.margin
    clear = args.clearance

    def free(x, y):
        if x < low_x + clear or x > high_x - clear or y < low_y + clear or y > high_y - clear:
            return False
        return not any(x1 - clear < x < x2 + clear and y1 - clear < y < y2 + clear for x1, y1, x2, y2 in boxes)

    print(f"{'grid (um)':<24}{'points':>8}{'share (%)':>11}{'worst (um)':>12}{'95th (um)':>11}")
    for grid in args.grid:
        pitch_x, pitch_y, origin_x, origin_y = (float(value) for value in grid.split(","))
        points = []
        y = origin_y
        while y < high_y:
            x = origin_x
            while x < high_x:
                if free(x, y):
                    points.append((x, y))
                x += pitch_x
            y += pitch_y
        if not points:
            print(f"{grid:<24}{0:>8}")
            continue
        distances = sorted(min(math.hypot(cx - px, cy - py) for px, py in points) for cx, cy in cells)
        share = 100.0 * len(points) * args.module_cells / len(cells)
        p95 = distances[min(len(distances) - 1, int(math.ceil(0.95 * len(distances))) - 1)]
        print(f"{grid:<24}{len(points):>8}{share:>11.2f}{distances[-1]:>12.2f}{p95:>11.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
