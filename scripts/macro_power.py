#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_power.py  Macro power split from a sign-off folder
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_text import rst_table  # noqa: E402

GROUPS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("total", "power_mw"),
]
PARTS = ["arrays", "clock_pins", "data_pins", "leakage"]
HEADINGS = {"arrays": "Arrays", "clock_pins": "Clock pins", "data_pins": "Data pins", "leakage": "Leakage"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Groups, simple attributes (a : b;) and complex attributes (a (b, c);)
def parse_liberty(text, path):
    items = tokens(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(items):
            raise Failure(f"{path}: ends inside a group")
        position += 1
        return items[position - 1]

    def arguments():
        values = []
        while (item := take()) != ")":
            if item != ",":
                values.append(item.strip('"'))
        return values

    def body(group):
        while (item := take()) != "}":
            if item == ";":
                continue
            following = take()
            if following == ":":
                value = []
                while (part := take()) != ";":
                    value.append(part)
                    if position < len(items) and items[position] in ("}",):
                        break
                group.attributes[item] = " ".join(value).strip('"')
            elif following == "(":
                values = arguments()
                if position < len(items) and items[position] == "{":
                    take()
                    child = Group(item, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(item, []).append(values)
            else:
                raise Failure(f"{path}: cannot read '{item} {following}'")

    kind = take()
    if take() != "(":
        raise Failure(f"{path}: no library group")
    library = Group(kind, arguments())
    if take() != "{":
        raise Failure(f"{path}: no library body")
    body(library)
    return library


def energy_scale(library, path):
    # Internal energy is in capacitance unit times voltage unit squared
    load = library.attributes.get("capacitive_load_unit")
    voltage = re.fullmatch(r"([\d.]+)\s*([mu]?)V", library.attributes.get("voltage_unit", ""))
    if not load or not voltage:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
    number, unit = float(load[0][0]), load[0][1].lower()
    farad = {"ff": 1e-15, "pf": 1e-12}.get(unit)
    if farad is None:
        raise Failure(f"{path}: capacitive_load_unit {unit} is not read")
    volt = float(voltage.group(1)) * {"": 1.0, "m": 1e-3, "u": 1e-6}[voltage.group(2)]
    return number * farad * volt * volt


def table_value(group, path, where):
    values = [float(v) for row in group.attributes.get("values", []) for item in row for v in item.split(",") if v.strip()]
    if not values:
        raise Failure(f"{path}: {where} has no values")
    if max(values) - min(values) > 1e-9 * max(abs(v) for v in values):
        # The pin's slew is not known here, so only flat tables are used.
        raise Failure(f"{path}: {where} changes with slew ({min(values)} to {max(values)})")
    return values[0]


# Energy of one rising and one falling edge on each clock pin, in joules
def clock_pins(path):
    library = parse_liberty(path.read_text(), path)
    scale = energy_scale(library, path)
    cells = {}
    for cell in library.find("cell"):
        name = cell.names[0]
        pins = {}
        for pin in cell.find("pin"):
            if pin.attributes.get("clock") != "true":
                continue
            pin_name = pin.names[0]
            rise = fall = 0.0
            for power in pin.find("internal_power"):
                where = f"{name}/{pin_name}"
                if "when" in power.attributes or "related_pin" in power.attributes:
                    raise Failure(f"{path}: {where} has conditional internal power, which the split does not model")
                for table in power.find("rise_power"):
                    rise += table_value(table, path, where + " rise_power")
                for table in power.find("fall_power"):
                    fall += table_value(table, path, where + " fall_power")
            pins[pin_name] = (rise * scale, fall * scale)
        cells[name] = pins
    return cells


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------

def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def macro_views(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    listed = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not listed:
        raise Failure(f"{folder}/power/power.tcl names no libraries")
    # The macro views are the ones sign-off wrote into the power folder
    names = [Path(name).name for name in re.findall(r'"([^"]+)"', listed.group(1))
             if Path(name).parent.name == "power"]
    if not names:
        raise Failure(f"{folder}/power/power.tcl reads no macro view")
    views = {}
    for name in names:
        path = need(folder / "power" / name)
        for cell, pins in clock_pins(path).items():
            views[cell] = (path, pins)
    return views


def read_instances(path, views, arrays, standard):
    macros = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            raise Failure(f"{path}: columns {sorted(needed - set(reader.fieldnames or []))} are missing")
        for row in reader:
            cell = row["cell"]
            if cell not in views and cell not in arrays and standard.search(cell):
                continue
            if cell not in views:
                raise Failure(f"{row['instance']}: macro {cell} has no view in the power folder")
            macros.append({
                "instance": row["instance"],
                "cell": cell,
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
            })
    if not macros:
        raise Failure(f"{path}: no macro instance")
    return macros


def read_activity(path, wanted):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def split_design(label, folder, limits_path, tolerance, standard):
    folder = Path(folder)
    report = json.loads(need(folder / "report.json").read_text())
    limits = tomllib.loads(need(Path(limits_path)).read_text())
    arrays = limits.get("power", {}).get("macro_mw", {})
    views = macro_views(folder)
    macros = read_instances(need(folder / "power" / "instances.tsv"), views, arrays, standard)

    wanted = {f"{macro['instance']}.{pin}" for macro in macros for pin in views[macro["cell"]][1]}
    activity = read_activity(need(folder / "activity" / "activity.tcl"), wanted)
    missing = sorted(wanted - set(activity))
    if missing:
        raise Failure(f"no activity entry for {len(missing)} macro clock pins, first {missing[0]}")

    notes = []
    for macro in macros:
        cell = macro["cell"]
        if cell not in arrays:
            notes.append(f"{cell} has no assumed array power in the limits, taken as 0")
        macro["arrays"] = float(arrays.get(cell, 0.0))
        macro["pins"] = {}
        clock = 0.0
        for pin, (rise, fall) in views[cell][1].items():
            density, duty = activity[f"{macro['instance']}.{pin}"]
            # Half the transitions rise and half fall
            power = density * (rise + fall) / 2 * 1e3
            macro["pins"][pin] = {"density": density, "duty": duty, "power": power}
            clock += power
        macro["clock_pins"] = clock
        macro["data_pins"] = macro["internal"] - clock + macro["switching"]
        if macro["internal"] - clock < -tolerance / 100 * macro["internal"]:
            raise Failure(f"{macro['instance']}: clock pins take {clock:.4f} mW, more than its "
                          f"internal power of {macro['internal']:.4f} mW")
        summed = macro["internal"] + macro["switching"] + macro["leakage"]
        if abs(summed - macro["total"]) > tolerance / 100 * max(macro["total"], 1e-9):
            raise Failure(f"{macro['instance']}: internal, switching and leakage give {summed:.4f} mW "
                          f"against its total of {macro['total']:.4f} mW")

    figures = report.get("figures", {})
    if "macro_power_mw" not in figures:
        raise Failure(f"{folder}/report.json has no macro_power_mw")
    signoff = float(figures["macro_power_mw"])
    total = sum(macro[part] for macro in macros for part in PARTS)
    if abs(total - signoff) > tolerance / 100 * signoff:
        raise Failure(f"the split gives {total:.3f} mW against sign-off's macro power of {signoff:.3f} mW, "
                      f"more than {tolerance:g} % apart")
    return {
        "label": label, "folder": str(folder), "name": report.get("name", ""), "verdict": report.get("verdict", ""),
        "figures": figures, "macros": macros, "total": total, "signoff": signoff, "notes": sorted(set(notes)),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def figure(value):
    return f"{value:.2f}"


# Clock-pin power of the first design with each pin clocked only in its
# port's enabled cycles
def gate_clock_pins(design, path):
    shares = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            shares[(row["macro"], row["pin"])] = (int(row["enabled"]), int(row["cycles"]))
    rows = []
    for macro in design["macros"]:
        for pin, entry in macro["pins"].items():
            if (macro["instance"], pin) not in shares:
                raise Failure(f"{path} has no count for {macro['instance']}.{pin}")
            enabled, cycles = shares[(macro["instance"], pin)]
            share = enabled / cycles
            rows.append({"port": f"{macro['instance']}.{pin}", "ungated": entry["power"], "share": share,
                         "power": entry["power"] * share, "removed": entry["power"] * (1 - share)})
    return rows


def write_rst(path, designs, gated=None):
    text = []
    labels = [design["label"] for design in designs]

    # Groups
    rows = [["Group (mW)"] + labels]
    for name, key in GROUPS:
        rows.append([name] + [figure(design["figures"][key]) if key in design["figures"] else "\\-"
                              for design in designs])
    text.append("Sign-off's power groups at TT on the workload:\n\n" + rst_table(rows, set(range(1, len(rows[0])))))

    # Split totals
    rows = [["Macro power (mW)"] + labels]
    for part in PARTS:
        rows.append([HEADINGS[part]] + [figure(sum(m[part] for m in design["macros"])) for design in designs])
    rows.append(["Sum"] + [figure(design["total"]) for design in designs])
    rows.append(["Sign-off macro group"] + [figure(design["signoff"]) for design in designs])
    text.append("Split of the macro group, an estimate on the typical-only macro views:\n\n"
                + rst_table(rows, set(range(1, len(rows[0])))))

    # Per macro
    for design in designs:
        rows = [["Instance", "Cell"] + [HEADINGS[part] for part in PARTS] + ["Total"]]
        for macro in design["macros"]:
            rows.append([macro["instance"], macro["cell"]] + [figure(macro[part]) for part in PARTS]
                        + [figure(sum(macro[part] for part in PARTS))])
        rows.append(["Sum", "\\-"] + [figure(sum(m[part] for m in design["macros"])) for part in PARTS]
                    + [figure(design["total"])])
        text.append(f"Split per macro of {design['label']} ({design['name']}, {design['folder']}), in mW, "
                    "an estimate on the typical-only macro views:\n\n" + rst_table(rows, set(range(2, 7))))
        for note in design["notes"]:
            text.append(f"Note: {note}.")

    # Gated clock pins
    if gated:
        rows = [["Clock pin", "Ungated (mW)", "Enabled (%)", "Gated (mW)", "Removed (mW)"]]
        for row in gated:
            rows.append([row["port"], f"{row['ungated']:.3f}", f"{100 * row['share']:.2f}",
                         f"{row['power']:.3f}", f"{row['removed']:.3f}"])
        rows.append(["Sum", f"{sum(r['ungated'] for r in gated):.3f}", "\\-",
                     f"{sum(r['power'] for r in gated):.3f}", f"{sum(r['removed'] for r in gated):.3f}"])
        text.append(f"Clock pins of {designs[0]['label']} clocked only in their ports' enabled cycles:\n\n"
                    + rst_table(rows, {1, 2, 3, 4}))
    Path(path).write_text("\n\n".join(text) + "\n")


def write_csv(path, designs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "instance", "cell", "pin", "edge_rate_per_s", "duty"] + [f"{p}_mw" for p in PARTS])
        for design in designs:
            for macro in design["macros"]:
                writer.writerow([design["label"], macro["instance"], macro["cell"], "", "", ""]
                                + [f"{macro[part]:.6f}" for part in PARTS])
                for pin, entry in macro["pins"].items():
                    writer.writerow([design["label"], macro["instance"], macro["cell"], pin,
                                     f"{entry['density']:.6g}", f"{entry['duty']:.6g}", "", f"{entry['power']:.6f}", "", ""])


def main():
    parser = argparse.ArgumentParser(description="Split of macro power into arrays, clock pins, data pins and leakage")
    parser.add_argument("--folder", action="append", default=[], help="sign-off folder, in the order of the columns")
    parser.add_argument("--limits", action="append", default=[], help="limits file of each folder")
    parser.add_argument("--label", action="append", default=[], help="column name of each folder")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("--cell-pattern", default=r"_ASAP7_75t_(R|L|SL)$", help="standard cells' names")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--enables", help="enabled-cycle table of the first folder's workload, for the gated figure")
    args = parser.parse_args()

    if not args.folder or len(args.limits) != len(args.folder):
        parser.error("give one --limits for each --folder")
    labels = args.label or [Path(folder).name for folder in args.folder]
    if len(labels) != len(args.folder):
        parser.error("give one --label for each --folder, or none")

    designs = []
    standard = re.compile(args.cell_pattern)
    for label, folder, limits in zip(labels, args.folder, args.limits):
        try:
            design = split_design(label, folder, limits, args.tolerance, standard)
        except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL macro power of {label}: {error}")
            return 1
        designs.append(design)
        parts = ", ".join(f"{HEADINGS[p].lower()} {sum(m[p] for m in design['macros']):.2f}" for p in PARTS)
        print(f"PASS macro power of {label}: {len(design['macros'])} macros, {parts} mW, "
              f"sum {design['total']:.3f} against sign-off's {design['signoff']:.3f} mW (estimate, typical-only views)")

    gated = None
    if args.enables:
        try:
            gated = gate_clock_pins(designs[0], args.enables)
        except (Failure, OSError, ValueError, KeyError) as error:
            print(f"FAIL macro power of {designs[0]['label']}: {error}")
            return 1
        removed = sum(row["removed"] for row in gated)
        print(f"GATED {designs[0]['label']}: clock pins {sum(row['power'] for row in gated):.2f} mW, "
              f"{removed:.2f} mW removed, block {float(designs[0]['figures']['power_mw']) - removed:.2f} mW "
              "before the gates' own power")

    write_rst(args.rst, designs, gated)
    if args.csv:
        write_csv(args.csv, designs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
