#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lanes.py  Lane count of a synthesized netlist
# ----------------------------------------------------------------------------
# Usage: check_lanes.py NETLIST --registers REGISTERS.tsv --blend-channels N
#        --expected-registers COUNT [--tolerance SHARE]
#
# Reads the register record of a synthesis run and fails where a lane at N
# or above holds a blend register, where a lane under N holds none, where a
# paint-only lane lacks its own registers, or where the register count lies
# more than the tolerance (2 % by default) from the expected count.

import argparse
import collections
import re
import sys

LANES = 8
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane/(g_blend\.|g_paint\.)?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--blend-channels", type=int, required=True)
    parser.add_argument("--expected-registers", type=int, required=True)
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()

    blend = collections.Counter()
    paint = collections.Counter()
    total = 0
    with open(args.registers) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                print(f"FAIL check_lanes: unparsed line in {args.registers}: {line.strip()}")
                return 1
            total += 1
            match = LANE.match(fields[0])
            if not match:
                continue
            lane = int(match.group(1))
            if match.group(2) == "g_blend.":
                blend[lane] += 1
            elif match.group(2) == "g_paint.":
                paint[lane] += 1

    with open(args.netlist) as netlist:
        modules = re.findall(r"^module\s+(\w+)", netlist.read(), re.M)
    faults = []
    if not modules:
        faults.append(f"no module in {args.netlist}")
    for lane in range(LANES):
        if lane < args.blend_channels:
            if blend[lane] == 0:
                faults.append(f"lane {lane} holds no blend register")
        else:
            if blend[lane]:
                faults.append(f"lane {lane} holds {blend[lane]} blend registers")
            if paint[lane] == 0:
                faults.append(f"lane {lane} holds no paint-only register")
    low = args.expected_registers * (1.0 - args.tolerance)
    high = args.expected_registers * (1.0 + args.tolerance)
    if not low <= total <= high:
        faults.append(f"{total} registers, outside {low:.0f} to {high:.0f}")

    lanes = ", ".join(f"{lane}: {blend[lane]}/{paint[lane]}" for lane in range(LANES))
    print(f"lanes (blend/paint-only registers) {lanes}; {total} registers in all")
    if faults:
        for fault in faults:
            print(f"FAIL check_lanes: {fault}")
        return 1
    print(f"PASS check_lanes: {args.blend_channels} blending lanes, {total} registers "
          f"against {args.expected_registers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
