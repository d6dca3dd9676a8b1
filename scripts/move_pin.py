#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py  Netlist copy with one pin moved to another net
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def instance_span(text, instance):
    match = re.search(r"^\s*\w+\s+" + re.escape("\\" + instance) + r"\s+\(", text, re.M) \
        or re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"FAIL move pin: no instance {instance}")
    return match.start(), text.index(");", match.end())


def pin_connection(text, point):
    instance, _, pin = point.rpartition(":")
    start, end = instance_span(text, instance)
    match = re.compile(r"\.(" + re.escape(pin) + r")\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"FAIL move pin: {instance} has no single-net pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", required=True, help="instance:pin to move")
    parser.add_argument("--to", required=True, help="instance:pin whose net it takes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    net = pin_connection(text, args.to).group(2)
    moved = pin_connection(text, args.pin)
    if moved.group(2).strip() == net.strip():
        sys.exit(f"FAIL move pin: {args.pin} is already on {net.strip()}")
    text = text[:moved.start(2)] + net + text[moved.end(2):]
    pathlib.Path(args.output).write_text(text)
    print(f"move pin: {args.pin} from {moved.group(2).strip()} to {net.strip()}, the net of {args.to}")


if __name__ == "__main__":
    main()
