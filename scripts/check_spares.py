#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py  Spare-cell count, spread and tie-off of a layout
# ----------------------------------------------------------------------------

import argparse
import gzip
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_text import write_report  # noqa: E402

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_settings(path):
    """Module masters, tie master and tie count from the spare settings"""
    text = open(path).read()
    block = re.search(r"set spare_cells\s+\{(.*?)\}", text, re.S)
    tie = re.search(r"set spare_tie_master\s+(\S+)", text)
    ties = re.search(r"set spare_ties\s+(\d+)", text)
    prefix = re.search(r"set spare_prefix\s+(\S+)", text)
    if not (block and tie and ties and prefix):
        sys.exit(f"check_spares: {path} lacks the module, tie or prefix settings")
    words = [word for line in block.group(1).splitlines() for word in line.split("#")[0].split()]
    if len(words) % 2:
        sys.exit(f"check_spares: {path}: spare_cells is not a list of kind and master")
    module = dict(zip(words[0::2], words[1::2]))
    return module, tie.group(1), int(ties.group(1)), prefix.group(1)


def read_lefs(paths):
    """Size and pin directions of every cell"""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = ["", ""]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    """Components, nets, rows, hard placement blockages and the unit"""
    opener = gzip.open if path.endswith(".gz") else open
    components, nets, rows, blockages = {}, {}, [], []
    units = None
    section = None
    statement = ""
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif stripped.startswith(("COMPONENTS ", "NETS ", "BLOCKAGES ")):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS" and words[0] == "-":
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if place is None:
                        sys.exit(f"check_spares: component {words[1]} is not placed")
                    components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
                elif section == "NETS" and words[0] == "-":
                    text = " ".join(words)
                    cut = text.find(" + ")
                    head = text if cut < 0 else text[:cut]
                    nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
                    if "+ SOFT" in " ".join(words) or "+ PARTIAL" in " ".join(words):
                        continue
                    box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
                    blockages.append(tuple(int(value) for value in box.groups()))
    if units is None or not components or not nets or not rows:
        sys.exit(f"check_spares: {path} lacks units, components, nets or rows")
    return units, components, nets, rows, blockages


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Spare-cell count, spread and tie-off of a layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--max-p95", type=float, required=True)
    parser.add_argument("--used", action="append", default=[], help="spare taken into the logic by a fix")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", help="spare list to write: instance, master, module, x, y, state")
    arguments = parser.parse_args()

    module_masters, tie_master, tie_count, prefix = read_settings(arguments.settings)
    sizes, pins = read_lefs(arguments.lef)
    units, components, nets, rows, blockages = read_def(arguments.def_path)
    failures = []

    # Cells by class
    def is_fill(master):
        return master.startswith(("FILLER", "DECAP"))

    def is_macro(master):
        return master not in sizes or master.startswith("fake")

    spares, ties, logic = {}, {}, {}
    unknown = [name for name, (master, *_rest) in components.items() if master not in sizes]
    if unknown:
        sys.exit(f"check_spares: no LEF for {len(unknown)} components, such as {unknown[0]}")
    spare_pattern = re.compile(rf"^{re.escape(prefix)}_(m\d+)_(\w+)$")
    for name, (master, x, y, orient) in components.items():
        found = spare_pattern.match(name)
        if found:
            target = ties if master == tie_master and found.group(2).startswith("tie") else spares
            target[name] = (found.group(1), found.group(2), master, x, y)
        elif name.startswith(prefix + "_"):
            failures.append(f"{name}: spare name outside the module pattern")
        elif not (is_fill(master) or master.startswith(("TAPCELL", "TIE")) or master.startswith("fake")):
            logic[name] = (master, x, y)

    # Modules and their completeness
    modules = {}
    for name, (module, kind, master, x, y) in spares.items():
        if module_masters.get(kind) != master:
            failures.append(f"{name}: master {master} is not the plan's {module_masters.get(kind)}")
        modules.setdefault(module, {})[kind] = name
    module_ties = {}
    for name, (module, kind, master, x, y) in ties.items():
        module_ties.setdefault(module, []).append(name)
    # A module that a fix has used from is no longer complete
    complete = sorted(module for module, kinds in modules.items()
                      if set(kinds) == set(module_masters) and len(module_ties.get(module, [])) == tie_count
                      and not set(kinds.values()) & set(arguments.used))
    used_modules = {spares[name][0] for name in arguments.used if name in spares}
    for module in sorted(set(modules) - set(complete) - used_modules):
        failures.append(f"module {module}: incomplete")

    # Share of the logic
    share = 100.0 * len(spares) / len(logic)
    if not arguments.min_share <= share <= arguments.max_share:
        failures.append(f"share {share:.2f} % outside {arguments.min_share} to {arguments.max_share} %")

    # Area and utilization, with and without the spares
    def area(master):
        width, height = sizes[master]
        return width * height

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows))
    row_height = min(height for width, height in sizes.values() if height > 0 and width > 0 and height < 1.0)
    core_area = (core[2] - core[0]) / units * ((core[3] - core[1]) / units + row_height)
    spare_area = sum(area(record[2]) for record in spares.values())
    tie_area = sum(area(record[2]) for record in ties.values())
    placed_area = sum(area(master) for master, *_rest in components.values() if not is_fill(master))
    used_with = 100.0 * placed_area / core_area
    used_without = 100.0 * (placed_area - spare_area - tie_area) / core_area

    # Boxes of cells
    def box(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + round(width * units), y + round(height * units)

    def overlaps(first, second):
        return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]

    # Keep-out, macros and halos
    keepouts = list(blockages)
    for name, (master, x, y, orient) in components.items():
        if is_macro(master):
            keepouts.append(box(master, x, y, orient))
    for name in list(spares) + list(ties):
        master, x, y, orient = components[name]
        cell = box(master, x, y, orient)
        for region in keepouts:
            if overlaps(cell, region):
                failures.append(f"{name}: inside the keep-out, a macro or a halo at "
                                f"({x / units:.3f}, {y / units:.3f})")
                break

    # Distance from each logic cell to the nearest complete module
    def centre(master, x, y, orient):
        cell = box(master, x, y, orient)
        return (cell[0] + cell[2]) / 2 / units, (cell[1] + cell[3]) / 2 / units

    module_centres = []
    for module in complete:
        points = [centre(*components[name]) for name in modules[module].values()]
        module_centres.append(numpy.mean(points, axis=0))
    if not module_centres:
        sys.exit("check_spares: no complete module")
    centres = numpy.array(module_centres)
    cells = numpy.array([centre(*components[name]) for name in logic])
    distance = numpy.full(len(cells), numpy.inf)
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        distance[start:start + 4096] = numpy.sqrt(((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(-1)).min(1)
    worst = float(distance.max())
    p95 = float(numpy.percentile(distance, 95))
    worst_cell = list(logic)[int(distance.argmax())]

    # The bars hold the spare stage's layout as placed. A fix that uses
    # spares leaves regions farther away, so its distances are figures only.
    bars = not arguments.used
    if bars and worst > arguments.max_distance:
        failures.append(f"worst distance {worst:.2f} um at {worst_cell} over {arguments.max_distance} um")
    if bars and p95 > arguments.max_p95:
        failures.append(f"95th percentile distance {p95:.2f} um over {arguments.max_p95} um")

    # Distance from each logic cell to the nearest unused spare of each kind
    kind_distances = {}
    for kind in sorted(module_masters):
        points = [centre(*components[name]) for name, record in spares.items()
                  if record[1] == kind and name not in arguments.used]
        if not points:
            failures.append(f"no unused spare of kind {kind}")
            continue
        kind_centres = numpy.array(points)
        nearest = numpy.full(len(cells), numpy.inf)
        for start in range(0, len(cells), 4096):
            chunk = cells[start:start + 4096]
            nearest[start:start + 4096] = numpy.sqrt(((chunk[:, None, :] - kind_centres[None, :, :]) ** 2).sum(-1)).min(1)
        kind_distances[kind] = (len(points), float(nearest.max()), float(numpy.percentile(nearest, 95)))

    # Connections of every pin
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    tie_output = {}
    for name in ties:
        master = components[name][0]
        outputs = [pin for pin, (direction, use) in pins[master].items() if direction == "OUTPUT"]
        tie_output[name] = pin_net.get((name, outputs[0])) if outputs else None
        if tie_output[name] is None:
            failures.append(f"{name}: tie output drives no net")
    tie_nets = {net: name for name, net in tie_output.items() if net}

    unknown_used = [name for name in arguments.used if name not in spares]
    for name in unknown_used:
        failures.append(f"{name}: listed as used but no spare")
    used_ok = 0
    for name, (module, kind, master, x, y) in sorted(spares.items()):
        inputs = [pin for pin, (direction, use) in pins[master].items()
                  if direction == "INPUT" and use in ("", "SIGNAL", "CLOCK")]
        outputs = [pin for pin, (direction, use) in pins[master].items() if direction == "OUTPUT"]
        if name in arguments.used:
            # A used spare may sit on any functional net, a scan link
            # included, but on no clock, no scan enable and no tie net
            for pin in inputs + outputs:
                net = pin_net.get((name, pin))
                if net is None:
                    failures.append(f"{name}/{pin}: open on a used spare")
                    continue
                if net in tie_nets:
                    failures.append(f"{name}/{pin}: still on tie net {net}")
                for instance, other in nets[net]:
                    if instance == "PIN" and (other.startswith("clk_") or other == "scan_en"):
                        failures.append(f"{name}/{pin}: on port {other}")
                    elif instance != "PIN" and other in ("CLK", "SE"):
                        failures.append(f"{name}/{pin}: on {instance}/{other}")
            for pin in outputs:
                net = pin_net.get((name, pin))
                if net is not None and len(nets[net]) < 2:
                    failures.append(f"{name}/{pin}: used spare drives nothing")
            used_ok += 1
            continue
        for pin in inputs:
            net = pin_net.get((name, pin))
            owner = tie_nets.get(net)
            if net is None:
                failures.append(f"{name}/{pin}: input left open")
            elif owner is None or ties[owner][0] != module:
                failures.append(f"{name}/{pin}: on {net}, not a tie net of module {module}")
        for pin in outputs:
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                failures.append(f"{name}/{pin}: output drives {net}")
    for net, owner in tie_nets.items():
        for instance, pin in nets[net]:
            if instance != owner and not (instance in spares and spares[instance][0] == ties[owner][0]):
                failures.append(f"{net}: tie net of {owner} reaches {instance}/{pin}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    by_master = {}
    for record in list(spares.values()) + list(ties.values()):
        by_master.setdefault(record[2], 0)
        by_master[record[2]] += 1
    lines = [f"Spare cells of {arguments.def_path}", ""]
    lines.append(f"{'Master':<24} {'Count':>6} {'Area (um2)':>11}")
    for master in sorted(by_master):
        lines.append(f"{master:<24} {by_master[master]:>6} {by_master[master] * area(master):>11.2f}")
    lines.append(f"{'Spare cells':<24} {len(spares):>6} {spare_area:>11.2f}")
    lines.append(f"{'Tie cells':<24} {len(ties):>6} {tie_area:>11.2f}")
    lines += [
        "",
        f"modules complete            {len(complete)} of {len(set(modules) | set(module_ties))}",
        f"logic cells                 {len(logic)}",
        f"spare share                 {share:.2f} % (limits {arguments.min_share} to {arguments.max_share} %)",
        f"worst distance              {worst:.2f} um at {worst_cell} "
        + (f"(limit {arguments.max_distance} um)" if bars else "(no bar, spares used)"),
        f"95th percentile distance    {p95:.2f} um " + (f"(limit {arguments.max_p95} um)" if bars else "(no bar, spares used)"),
        f"utilization with spares     {used_with:.2f} %",
        f"utilization without spares  {used_without:.2f} %",
        f"used spares                 {used_ok}",
    ]
    lines += ["", "Distance from a logic cell to the nearest unused spare of each kind", ""]
    lines.append(f"{'Kind':<8} {'Unused':>6} {'Worst (um)':>11} {'95th percentile (um)':>21}")
    for kind, (count, kind_worst, kind_p95) in kind_distances.items():
        lines.append(f"{kind:<8} {count:>6} {kind_worst:>11.2f} {kind_p95:>21.2f}")
    lines += ["", f"failures                    {len(failures)}"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("PASS spare cells" if not failures else "FAIL spare cells")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"{'instance':<24} {'master':<22} {'module':<6} {'x (um)':>9} {'y (um)':>9} state\n")
            for name in sorted(list(spares) + list(ties)):
                module, kind, master, x, y = spares.get(name) or ties[name]
                state = "used" if name in arguments.used else "tie" if name in ties else "free"
                handle.write(f"{name:<24} {master:<22} {module:<6} {x / units:>9.3f} {y / units:>9.3f} {state}\n")
    return write_report(arguments.report, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
