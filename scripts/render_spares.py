#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# render_spares.py  Routed picture with spare modules and patched nets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import CORE_CELL, MACRO, Canvas, def_units, read_wires  # noqa: E402
from render_changes import read_def, read_sizes, write_png  # noqa: E402

MODULE = (250, 170, 40)
USED = (255, 60, 60)
PATCH = (255, 255, 90)
FRAME = (220, 220, 220)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout with spare modules and patched nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare list: instance, master, module, x, y, state")
    parser.add_argument("--nets", required=True, help="wire change report of the metal round")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--zoom", type=float, default=24.0, help="side of the inset in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    wires = read_wires(args.def_file, def_units(args.def_file), "render spares")

    spares = {}
    with open(args.spares) as handle:
        for line in handle.readlines()[1:]:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"render spares: {args.spares}: not a spare line: {line.strip()}")
            spares[fields[0]] = (fields[2], fields[5])
    patched = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("  ") and len(fields) >= 2 and fields[1] in ("new", "changed"):
                if fields[0] not in wires:
                    raise SystemExit(f"render spares: no net {fields[0]} in the layout")
                patched.append(fields[0])
    if not patched:
        raise SystemExit(f"render spares: no patched net in {args.nets}")

    used = [name for name, (module, state) in spares.items() if state == "used"]
    points = [components[name][1:3] for name in used]
    centre_x = sum(point[0] for point in points) / len(points)
    centre_y = sum(point[1] for point in points) / len(points)
    window = (centre_x - args.zoom / 2, centre_y - args.zoom / 2, centre_x + args.zoom / 2, centre_y + args.zoom / 2)

    def render(view, width, thick):
        canvas = Canvas(view, width, sizes, components)
        for name, (master, _, _, _) in components.items():
            if master not in sizes or re.search(r"FILLER|TAPCELL|DECAP", master):
                if master not in sizes and not master.startswith("fake"):
                    raise SystemExit(f"render spares: no LEF size of {master}")
                if not master.startswith("fake"):
                    continue
            canvas.cell(name, CORE_CELL if re.search(r"_ASAP7_75t_", master) else MACRO)
        canvas.signal_wires(wires)
        for name, (module, state) in spares.items():
            canvas.cell(name, USED if state == "used" else MODULE, grow=thick)
        for net in patched:
            for layer, points in wires[net]:
                canvas.line(points, PATCH, 2 + thick)
        return canvas.image, canvas.scale, canvas.height

    whole, scale, height = render((x0, y0, x1, y1), args.width, 1)

    # Frame of the inset on the whole layout
    left = int((window[0] - x0) * scale)
    right = int((window[2] - x0) * scale)
    top = height - int((window[3] - y0) * scale)
    bottom = height - int((window[1] - y0) * scale)
    for row in (max(top, 0), min(bottom, height - 1)):
        whole[row, max(left, 0):min(right, args.width)] = FRAME
    for column in (max(left, 0), min(right, args.width - 1)):
        whole[max(top, 0):min(bottom, height), column] = FRAME

    inset, _, _ = render(window, height, 1)
    picture = numpy.concatenate([whole, numpy.zeros((height, 8, 3), dtype=numpy.uint8), inset], axis=1)
    write_png(args.output, picture)
    modules = len({module for module, state in spares.values()})
    print(f"render spares: {args.output} written, {modules} modules, {len(used)} used spares, "
          f"{len(patched)} patched nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
