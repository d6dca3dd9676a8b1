#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_keepout.py  Placed DEF that breaks the keep-out or a macro
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF that breaks a floorplan rule.")
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--fault", choices=["cell", "rail", "macro", "wire"], default="cell")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    keepout = re.search(r"- LAYER M1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not keepout:
        sys.exit(f"{args.source}: no M1 blockage to take the keep-out from")
    x1, y1, x2, y2 = (int(v) for v in keepout.groups())
    x, y = (x1 + x2) // 2, (y1 + y2) // 2

    if args.fault == "cell":
        # The first placed standard cell moves to the centre of the keep-out
        text, count = re.subn(r"(\n\s*- \S+ (?!fake)\S+ \+ PLACED \( )-?\d+ -?\d+( \))",
                              rf"\g<1>{x} {y}\g<2>", text, count=1)
    elif args.fault == "macro":
        # The west-most mirrored macro is turned back to R0, so that its pins
        # face the west edge of the core
        mirrored = list(re.finditer(r"\n\s*- \S+ fake\S+ \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) -?\d+ \) (FN)\b", text))
        count = 0
        if mirrored:
            west = min(mirrored, key=lambda match: int(match.group(1)))
            text = text[:west.start(2)] + "N" + text[west.end(2):]
            count = 1
    elif args.fault == "wire":
        # The first routed signal net gets an M3 wire across the keep-out
        count = 0
        nets = text.find("\nNETS ")
        if nets >= 0:
            head, tail = text[:nets], text[nets:]
            tail, count = re.subn(r"(\+ ROUTED )", rf"\g<1>M3 ( {x} {y1 - 1000} ) ( * {y2 + 1000} )\n      NEW ", tail, count=1)
            text = head + tail
    else:
        # A rail of the ground net is drawn across the keep-out on M1
        text, count = re.subn(r"(\n\s*- VSS \(.*?\+ ROUTED )",
                              rf"\g<1>M1 18 + SHAPE FOLLOWPIN ( {x1 - 1000} {y} ) ( {x2 + 1000} * )\n      NEW ",
                              text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{args.source}: nothing to change for the {args.fault} fault")

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
