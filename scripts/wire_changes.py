#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_changes.py  Nets and layers whose wiring differs between two DEFs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_text import write_report  # noqa: E402

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)")


def read_wiring(path, special):
    """Wiring statements of every net, as a multiset of route segments"""
    section = "SPECIALNETS" if special else "NETS"
    wiring = {}
    inside = False
    name = None
    segments = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(section + " "):
                inside = True
                continue
            if inside and stripped.startswith("END " + section):
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                segments = []
            for part in re.split(r"(?=\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b)", stripped):
                if LAYER.match(part):
                    segments.append(" ".join(part.rstrip(";").split()))
            if stripped.endswith(";") and name is not None:
                wiring[name] = Counter(segments)
                name = None
    if not wiring:
        sys.exit(f"wire_changes: no {section} in {path}")
    return wiring


def main():
    parser = argparse.ArgumentParser(description="Nets and layers whose wiring differs between two DEFs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", nargs="+",
                        help="layers a metal change may touch; any other layer or a special net fails")
    arguments = parser.parse_args()

    lines = []
    failures = []
    for special in (False, True):
        before = read_wiring(arguments.before, special)
        after = read_wiring(arguments.after, special)
        changed = {}
        for name in sorted(set(before) | set(after)):
            old = before.get(name, Counter())
            new = after.get(name, Counter())
            if old == new:
                continue
            layers = Counter()
            for segment in (old - new) + (new - old):
                layer = LAYER.match(segment).group(1)
                layers[layer] += 1
            changed[name] = (name not in before, name not in after, layers)
        kind = "special nets" if special else "nets"
        lines.append(f"{kind} rerouted  {len(changed)}")
        totals = Counter()
        for name, (added, removed, layers) in changed.items():
            totals.update(layers)
            state = "new" if added else "removed" if removed else "changed"
            detail = " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items()))
            lines.append(f"  {name}  {state}  {detail}")
        lines.append(f"{kind} layers touched  " + (" ".join(sorted(totals)) if totals else "none"))
        if arguments.layers and special and changed:
            failures.append(f"{len(changed)} special nets changed")
        if arguments.layers and not special:
            outside = sorted(set(totals) - set(arguments.layers))
            if outside:
                failures.append(f"layers outside {arguments.layers[0]} to {arguments.layers[-1]} touched: {' '.join(outside)}")
    if arguments.layers:
        lines += [f"FAIL wire changes: {failure}" for failure in failures]
        if not failures:
            lines.append(f"PASS wire changes: nets on {' '.join(arguments.layers)} only, no special net")
    return write_report(arguments.report, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
