#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# render_changes.py  Cell picture with the ECO's changed cells marked
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy

# Colours by kind, drawn in this order so that the rarer kinds stay on top
BACKGROUND = (24, 24, 28)
CORE_CELL = (92, 92, 100)
MACRO = (52, 70, 110)
KINDS = [("moved", (80, 200, 90)), ("swapped", (250, 170, 40)),
         ("resized", (230, 50, 50)), ("added", (70, 150, 255))]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    """Width and height in microns of every LEF macro."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"render changes: no COMPONENTS section in {path}")
    components = {}
    for match in COMPONENT.finditer(section.group(1)):
        place = PLACEMENT.search(match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units,
                                          int(place.group(2)) / units, place.group(3))
    return [value / units for value in die], components


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells with the changed ones marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True, help="kind and instance name a line")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def draw(name, colour, grow=0):
        master, x, y, orient = components[name]
        if master not in sizes:
            raise SystemExit(f"render changes: no LEF size of {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = int((x - x0) * scale) - grow
        right = max(int((x + width - x0) * scale), left + 1) + grow
        top = height - int((y + tall - y0) * scale) - grow
        bottom = max(height - int((y - y0) * scale), top + 1) + grow
        image[max(top, 0):min(bottom, height), max(left, 0):min(right, args.width)] = colour

    for name, (master, _, _, _) in components.items():
        if re.search(r"FILLER|TAPCELL|DECAP", master):
            continue
        draw(name, CORE_CELL if re.search(r"_ASAP7_75t_", master) else MACRO)

    changed = {kind: [] for kind, _ in KINDS}
    with open(args.changes) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in changed:
                raise SystemExit(f"render changes: {args.changes}:{number}: not a kind and a name")
            if fields[1] not in components:
                raise SystemExit(f"render changes: {args.changes}:{number}: no placed instance {fields[1]}")
            changed[fields[0]].append(fields[1])
    for kind, colour in KINDS:
        for name in changed[kind]:
            draw(name, colour, grow=1)

    write_png(args.output, image)
    counts = ", ".join(f"{len(changed[kind])} {kind}" for kind, _ in KINDS)
    print(f"render changes: {args.output} written, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
