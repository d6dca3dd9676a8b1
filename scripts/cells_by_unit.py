#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cells_by_unit.py  Cells and cell area of a layout by unit
# ----------------------------------------------------------------------------
# Usage: cells_by_unit.py --lef LEF ... --design NAME=DEF ...
#
# Counts the components of each DEF by the unit that their instance name
# starts with, and the cells that the layout added (clock tree, repair,
# hold, port buffers, spares, taps) by kind. Fillers are left out. Every
# component must have a master in the LEF files, or the script fails.

import argparse
import collections
import re
import sys

from spare_grid import read_sizes

UNITS = [
    ("Blending lanes", re.compile(r"^g_lane\\\[([0-5])\\\]")),
    ("Paint-only lanes", re.compile(r"^g_lane\\\[([67])\\\]")),
    ("Flush unit", re.compile(r"^u_flush\.")),
    ("Input decoder", re.compile(r"^u_decoder\.")),
    ("Register block", re.compile(r"^u_(regs|core_cmd)\.")),
    ("Tint transform", re.compile(r"^u_tint\.")),
    ("Tile plane controller", re.compile(r"^u_planes\.")),
    ("Spare modules", re.compile(r"^spare_")),
    ("Taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("Clock tree", re.compile(r"^(clkbuf|clkload|clknet|lead_delay|clk_core_root|clk_reg_root)")),
    ("Hold cells", re.compile(r"^hold")),
    ("Repair and port buffers", re.compile(r"^(rebuffer|input|output|remap|load_slew|split|wire|max_cap|max_length)")),
]
FILLER = re.compile(r"^FILLER")


def count(path, sizes, blend_lanes):
    cells = collections.Counter()
    area = collections.Counter()
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            words = line.split()
            instance, master = words[1], words[2]
            if FILLER.match(instance) or master.startswith("FILLER"):
                continue
            if master not in sizes:
                raise SystemExit(f"FAIL cells_by_unit: no LEF size for {master} ({instance} in {path})")
            unit = "Other layout cells"
            for label, pattern in UNITS:
                match = pattern.match(instance)
                if match:
                    unit = label
                    break
            if unit == "Paint-only lanes" and blend_lanes:
                unit = "Blending lanes"
            cells[unit] += 1
            width, height = sizes[master]
            area[unit] += width * height
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--design", action="append", required=True,
                        help="NAME=DEF, or NAME=DEF:8 where lanes 6 and 7 blend")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    results = []
    for item in args.design:
        name, _, path = item.partition("=")
        path, _, lanes = path.partition(":")
        results.append((name, *count(path, sizes, lanes == "8")))

    labels = [label for label, _ in UNITS] + ["Other layout cells"]
    header = f"{'Unit':<24}" + "".join(f"{name + ' cells':>16}{'um2':>11}" for name, _, _ in results)
    print(header)
    for label in labels:
        if not any(cells[label] for _, cells, _ in results):
            continue
        print(f"{label:<24}" + "".join(f"{cells[label]:>16,}{area[label]:>11,.1f}" for _, cells, area in results))
    print(f"{'Total':<24}" + "".join(f"{sum(cells.values()):>16,}{sum(area.values()):>11,.1f}"
                                     for _, cells, area in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
