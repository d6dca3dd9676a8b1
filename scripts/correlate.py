#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlate.py  Layout timing against sign-off, endpoint by endpoint
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODES = {"func_base": "func", "func_eco": "func", "func_grade": "func", "shift": "shift"}
CORNERS = ["SS", "TT", "FF"]

# Setup is compared at the slow corner and hold at the fast one
COMPARED = [("SS", "setup"), ("FF", "hold")]

END_LINE = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?: \((?:VIOLATED|MET)\))?\s*$")


def fail(message):
    print(f"correlate: {message}", file=sys.stderr)
    sys.exit(1)


def read_slack(path):
    if not path.is_file():
        fail(f"missing {path}")
    fields = path.read_text().split()
    if len(fields) != 6 or fields[0] != "setup" or fields[3] != "hold":
        fail(f"unparsed {path}")
    return {"setup": float(fields[1]), "hold": float(fields[4])}


# Endpoint slack in ps from the layout's end report
def read_ends(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    table = False
    for line in path.read_text().splitlines():
        if line.startswith(("min_delay", "max_delay")):
            table = False
            continue
        if line.startswith("----"):
            table = True
            continue
        if not table or not line.strip():
            continue
        match = END_LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        pin, slack = match.group(1), float(match.group(5))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


# Endpoint slack in ps from the sign-off run's timing facts
def read_signoff(folder, mode, corner, check):
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    side = "max" if check == "setup" else "min"
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2].split()[-1] != check:
            continue
        if len(fields) < 6:
            fail(f"unparsed line in {path}: {line}")
        pin, slack = fields[5], 1000.0 * float(fields[4])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"no {check} endpoints in {path}")
    return slacks


def worst(slacks, count):
    return [pin for pin, _ in sorted(slacks.items(), key=lambda item: item[1])[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--runs", nargs="+", choices=sorted(MODES), default=["func_base", "func_eco", "shift"])
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = ["The layout's own timer gives these worst slacks (ps) on the final layout,",
             "one session for each mode and corner.", "",
             "==========  ======  ==========  =========",
             "Run         Corner  Setup (ps)  Hold (ps)",
             "==========  ======  ==========  ========="]
    for label in args.runs:
        for corner in CORNERS:
            slack = read_slack(args.layout / f"{label}_{corner}.slack")
            lines.append(f"{label:<10}  {corner:<6}  {slack['setup']:>10.1f}  {slack['hold']:>9.1f}")
    lines.append("==========  ======  ==========  =========")

    misses = []
    if args.signoff:
        lines += ["", f"Against sign-off, on the worst {args.count} endpoints of each timer "
                  "(Delta is layout minus sign-off):", "",
                  "==========  ======  =====  ========  ========  ======  ======  ==========",
                  "Run         Corner  Check  Sign-off  Layout    Delta   Common  Worst gap",
                  "==========  ======  =====  ========  ========  ======  ======  =========="]
        for label in args.runs:
            for corner, check in COMPARED:
                layout = read_ends(args.layout / f"{label}_{corner}_{check}.ends")
                signoff = read_signoff(args.signoff, MODES[label], corner, check)
                layout_worst = worst(layout, args.count)
                signoff_worst = worst(signoff, args.count)
                common = len(set(layout_worst) & set(signoff_worst))
                compared = [pin for pin in set(layout_worst) | set(signoff_worst) if pin in layout and pin in signoff]
                if not compared:
                    fail(f"no common endpoint for {label} {corner} {check}")
                gap = max(abs(layout[pin] - signoff[pin]) for pin in compared)
                first_layout = layout[layout_worst[0]]
                first_signoff = signoff[signoff_worst[0]]
                delta = first_layout - first_signoff
                lines.append(f"{label:<10}  {corner:<6}  {check:<5}  {first_signoff:>8.1f}  {first_layout:>8.1f}"
                             f"  {delta:>+6.1f}  {common:>6d}  {gap:>10.1f}")
                if abs(delta) > args.limit:
                    misses.append(f"{label} {corner} {check}: worst slack {first_layout:.1f} ps against "
                                  f"sign-off's {first_signoff:.1f} ps, over {args.limit:.0f} ps apart")
        lines.append("==========  ======  =====  ========  ========  ======  ======  ==========")

    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    for miss in misses:
        print(f"correlate: {miss}", file=sys.stderr)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
