#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge_cases.py  Case results of revision B's bench against the plan
# ----------------------------------------------------------------------------
"""A case that is missing, repeated or unknown fails the judgement, and so
does a case whose result differs from the one planned for the design."""

import argparse
import re
import sys

MODES = ["normal", "multiply", "screen", "darken", "lighten"]
CONVERTED = [5, 8, 11, 14]


def planned_cases():
    cases = []
    for cc in CONVERTED:
        for mode in MODES:
            for opacity in ["none", "mid", "full"]:
                cases.append(f"cc{cc}_zero_{mode}_{opacity}")
    for mode in MODES:
        for opacity in ["mid", "full"]:
            cases.append(f"cc2_zero_{mode}_{opacity}")
    cases += [f"cc{cc}_mask_clear" for cc in CONVERTED]
    cases += ["reserved_mode5_cc5", "reserved_mode6_cc8", "reserved_mode7_cc11",
              "reserved_mode5_cc14", "reserved_mode6_cc2", "reserved_cc15_screen"]
    cases.append("id_read")
    return cases


# Paint and untouched differ only where B and the opacity move r off d
def distinguishing_cases():
    cases = [f"cc{cc}_zero_{mode}_{opacity}"
             for cc in CONVERTED for mode in ["normal", "screen", "lighten"] for opacity in ["mid", "full"]]
    return cases + ["id_read"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", choices=["pass", "revision-a"], required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    seen = {}
    for log in args.logs:
        with open(log, errors="replace") as handle:
            for line in handle:
                match = re.match(r"CASE (\S+) (PASS|FAIL)", line)
                if match:
                    seen.setdefault(match.group(1), []).append(match.group(2))

    planned = planned_cases()
    moved = set(distinguishing_cases())
    lines = []
    misses = 0
    for name in planned:
        want = "FAIL" if args.expect == "revision-a" and name in moved else "PASS"
        got = seen.get(name, [])
        if len(got) != 1:
            verdict = "MISS, printed %d times" % len(got)
        elif got[0] != want:
            verdict = "MISS"
        else:
            verdict = "as planned"
        misses += verdict != "as planned"
        kind = "distinguishing" if name in moved else "both revisions"
        lines.append(f"{name:28s} {kind:15s} {(got[0] if len(got) == 1 else '-'):5s} planned {want:5s} {verdict}")
    for name in sorted(set(seen) - set(planned)):
        lines.append(f"{name:28s} unknown case")
        misses += 1

    # Every run must pass on a design that the bench is meant for
    with open(args.runs) as handle:
        runs = [line.split(None, 2) for line in handle if line.startswith("RUN ")]
    if args.expect == "pass":
        for _, name, result in runs:
            if not result.startswith("PASS"):
                lines.append(f"run {name} did not pass: {result.strip()}")
                misses += 1

    failed = sum(1 for name in planned if seen.get(name) == ["FAIL"])
    lines.append(f"{len(planned)} cases, {failed} failed, {len(moved & {n for n in planned if seen.get(n) == ['FAIL']})}"
                 f" of {len(moved)} distinguishing cases failed, {misses} misses against the plan for {args.expect}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
