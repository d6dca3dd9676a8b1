#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_table.py  Table of enabled cycles per macro port
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from report_text import rst_table  # noqa: E402

LINE = re.compile(r"^ENABLE (\S+) pin (\S+) enable (\S+) edges (\d+) enabled (\d+) unknown (\d+)\s*$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
BENCH_TOP = "weidenbach_cmp_tb.dut."
CORE_PIN = "clk_core"


class Failure(Exception):
    pass


def read_counts(path):
    ports, core = {}, None
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if not match:
                continue
            scope, pin, enable = match.group(1), match.group(2), match.group(3)
            edges, enabled, unknown = (int(match.group(n)) for n in (4, 5, 6))
            if pin == CORE_PIN:
                core = {"edges": edges, "enabled": enabled, "unknown": unknown, "enable": enable}
                continue
            if not scope.startswith(BENCH_TOP):
                raise Failure(f"{path}: counter {scope} is outside {BENCH_TOP.rstrip('.')}")
            macro = scope[len(BENCH_TOP):].rsplit(".", 1)[0]
            key = (macro, pin)
            if key in ports:
                raise Failure(f"{path}: {macro} pin {pin} is counted twice")
            ports[key] = {"enable": enable, "edges": edges, "enabled": enabled, "unknown": unknown}
    if core is None:
        raise Failure(f"{path}: no {CORE_PIN} count")
    return ports, core


def read_duty(path, names):
    duty = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in names:
                duty[name] = float(match.group(3))
    return duty


def order(key):
    numbers = [int(n) for n in re.findall(r"\d+", key[0])]
    return (key[0].split(".")[0], numbers, key[1])


def main():
    parser = argparse.ArgumentParser(description="Enabled cycles of each macro port")
    parser.add_argument("--log", required=True, help="run on the sign-off's stimulus, checked against the activity")
    parser.add_argument("--other-log", help="run in a second simulator, listed beside it")
    parser.add_argument("--other-name", default="four-state")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--ports", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=2.0, help="cycles between count and duty")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--label", default="design")
    args = parser.parse_args()

    problems = []
    try:
        ports, core = read_counts(args.log)
        other_ports, other_core = read_counts(args.other_log) if args.other_log else ({}, None)
    except (OSError, Failure) as error:
        print(f"FAIL enable table: {error}")
        return 1

    # Port set
    if len(ports) != args.ports:
        problems.append(f"{len(ports)} ports counted, {args.ports} expected")
    if args.other_log and set(other_ports) != set(ports):
        problems.append(f"the {args.other_name} run counts other ports")
    cycles = core["edges"]
    for (macro, pin), count in sorted(ports.items(), key=lambda item: order(item[0])):
        if count["edges"] != cycles:
            problems.append(f"{macro}.{pin} has {count['edges']} edges against {cycles} clk_core cycles")
        if count["unknown"]:
            problems.append(f"{macro}.{count['enable']} is unknown in {count['unknown']} cycles")

    # Duty of each enable in the activity file
    names = {f"{macro}.{count['enable']}" for (macro, _), count in ports.items()}
    try:
        duty = read_duty(args.activity, names | {"pix_valid"})
    except OSError as error:
        print(f"FAIL enable table: {error}")
        return 1

    rows = [["Port", "Enable", "Enabled", "Share (%)", "Duty (%)", "Difference",
             f"Enabled, {args.other_name}", "Share (%)"]]
    records = []
    for key in sorted(ports, key=order):
        macro, pin = key
        count = ports[key]
        name = f"{macro}.{count['enable']}"
        if name not in duty:
            problems.append(f"no activity entry for {name}")
            continue
        expected = duty[name] * cycles
        difference = count["enabled"] - expected
        if abs(difference) > args.tolerance:
            problems.append(f"{name}: {count['enabled']} enabled cycles against {expected:.1f} from the duty")
        other = other_ports.get(key)
        other_share = f"{100.0 * other['enabled'] / other_core['edges']:.2f}" if other else "\\-"
        rows.append([f"{macro}.{pin}", count["enable"], f"{count['enabled']:,}",
                     f"{100.0 * count['enabled'] / cycles:.2f}", f"{100.0 * duty[name]:.2f}",
                     f"{difference:+.1f}", f"{other['enabled']:,}" if other else "\\-", other_share])
        records.append({"macro": macro, "pin": pin, "enable": count["enable"], "cycles": cycles,
                        "enabled": count["enabled"], "share": count["enabled"] / cycles, "duty": duty[name],
                        "other_cycles": other_core["edges"] if other else "",
                        "other_enabled": other["enabled"] if other else ""})

    # Whole-block line: clk_core cycles and the pixel port's valid
    if "pix_valid" in duty:
        rows.append(["clk_core (cycles)", "\\-", f"{cycles:,}", "100.00", "\\-", "\\-",
                     f"{other_core['edges']:,}" if other_core else "\\-", "100.00" if other_core else "\\-"])
        rows.append(["clk_core", core["enable"], f"{core['enabled']:,}", f"{100.0 * core['enabled'] / cycles:.2f}",
                     f"{100.0 * duty['pix_valid']:.2f}", f"{core['enabled'] - duty['pix_valid'] * cycles:+.1f}",
                     f"{other_core['enabled']:,}" if other_core else "\\-",
                     f"{100.0 * other_core['enabled'] / other_core['edges']:.2f}" if other_core else "\\-"])
        records.append({"macro": "weidenbach_cmp", "pin": CORE_PIN, "enable": core["enable"], "cycles": cycles,
                        "enabled": core["enabled"], "share": core["enabled"] / cycles, "duty": duty["pix_valid"],
                        "other_cycles": other_core["edges"] if other_core else "",
                        "other_enabled": other_core["enabled"] if other_core else ""})
    else:
        problems.append("no activity entry for pix_valid")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(records[0]) if records else ["macro"])
        writer.writeheader()
        writer.writerows(records)
    verdict = (f"PASS enable count on {args.label}: {len(ports)} ports over {cycles} clk_core cycles, "
               f"each within {args.tolerance:g} cycles of the activity's duty") if not problems else \
        f"FAIL enable count on {args.label}: {len(problems)} problems"
    with open(args.rst, "w") as handle:
        handle.write(rst_table(rows, right={2, 3, 4, 5, 6, 7}) + "\n\n")
        if other_ports:
            unknown = max(count["unknown"] for count in other_ports.values())
            handle.write(f"The {args.other_name} run read an unknown enable in at most {unknown} cycles "
                         f"at a port, which are counted as not enabled.\n\n")
        for problem in problems:
            handle.write(f"- {problem}\n")
        handle.write(verdict + "\n")

    for problem in problems:
        print(f"  {problem}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
