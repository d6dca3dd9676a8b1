#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_gate_enable.py  Netlist copy with one clock gate enable tied
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="flat instance name, without the escape")
    parser.add_argument("--value", choices=["0", "1"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The instance's port list runs to the first ");" after its name
    head = re.search(r"\\" + re.escape(args.instance) + r"\s+\(", text)
    if not head:
        sys.exit(f"tie gate enable: no instance {args.instance} in {args.netlist}")
    end = text.index(");", head.end())
    ports = text[head.end():end]
    tied, count = re.subn(r"\.ENA\((?:\\\S+\s|[^()]+)\)", f".ENA(1'b{args.value})", ports)
    if count != 1:
        sys.exit(f"tie gate enable: {args.instance} has {count} ENA connections")

    with open(args.output, "w") as handle:
        handle.write(text[:head.end()] + tied + text[end:])
    print(f"tie gate enable: {args.instance} ENA tied to {args.value} in {args.output}")


if __name__ == "__main__":
    main()
