#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare check on the spare layout and two bad copies
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


def run(def_path, arguments, report):
    command = [sys.executable, SCRIPT, "--def", def_path, "--report", report] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: check_spares.py DEF -- CHECK_ARGUMENTS")
    def_path = sys.argv[1]
    arguments = sys.argv[sys.argv.index("--") + 1:]
    text = open(def_path).read()
    failures = 0

    # Keep-out centre of the spare layout, from its hard blockages
    blockage = re.search(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if blockage is None:
        sys.exit("check_spares cases: no placement blockage in the layout")
    x1, y1, x2, y2 = (int(value) for value in blockage.groups())
    keepout_x = (x1 + x2) // 2 // 54 * 54
    keepout_y = (y1 + y2) // 2 // 270 * 270

    # A spare moved into the first hard blockage, and a spare input left open
    moved, count = re.subn(r"(- spare_m00_inv1 \S+\s+\+ (?:FIXED|PLACED) \( )\d+ \d+( \))",
                           rf"\g<1>{keepout_x} {keepout_y}\g<2>", text)
    opened, opens = re.subn(r"\( spare_m00_nand A \)", "", text)
    if count != 1 or opens != 1:
        sys.exit(f"check_spares cases: could not build the bad layouts ({count} moves, {opens} opens)")

    cases = [
        ("spare layout as built", text, 0, "PASS spare cells"),
        ("spare in the keep-out", moved, 1, "FAIL spare_m00_inv1: inside the keep-out"),
        ("spare input left open", opened, 1, "FAIL spare_m00_nand/A: input left open"),
    ]
    with tempfile.TemporaryDirectory() as folder:
        for label, content, expected, line in cases:
            path = os.path.join(folder, "case.def")
            open(path, "w").write(content)
            status, output = run(path, arguments, os.path.join(folder, "report.txt"))
            good = status == expected and line in output
            print(f"{'PASS' if good else 'FAIL'} case: {label}: exit {status}, "
                  f"{'found' if line in output else 'missing'} '{line}'")
            if not good:
                failures += 1
                print(output)
    print("PASS spare check cases" if not failures else f"FAIL spare check cases: {failures} of {len(cases)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
