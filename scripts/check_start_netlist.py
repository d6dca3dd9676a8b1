#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_start_netlist.py  No layout cell in a layout's start netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Instance names that the layout stages give the cells they add: row ends
# and taps, clock-tree and macro clock buffers, repair buffers, hold cells,
# port buffers and spare modules
LAYOUT_NAMES = re.compile(
    r"^(PHY_EDGE_ROW|TAP_|clkbuf_|clkload|rebuffer|remap|split|hold|load_slew|input\d|output\d|spare_)")
LAYOUT_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description="Fail on cells of a layout in a netlist that starts one.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL start netlist: {error}")
        return 1
    if not re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b", text, re.MULTILINE):
        print(f"FAIL start netlist: no module {args.top} in {args.netlist}")
        return 1

    cells = 0
    found = []
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells += 1
        bare = name.lstrip("\\")
        if LAYOUT_NAMES.match(bare) or LAYOUT_MASTERS.match(master):
            found.append(f"{bare} ({master})")
    if cells == 0:
        print(f"FAIL start netlist: no cell in {args.netlist}")
        return 1
    if found:
        print(f"FAIL start netlist: {len(found)} of {cells} cells come from a layout, such as {', '.join(found[:3])}")
        return 1
    print(f"PASS start netlist: {cells} cells of {args.top}, none from a layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
