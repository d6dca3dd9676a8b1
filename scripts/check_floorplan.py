#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

# Pin edge of a macro placed in each orientation, for pins on the west in R0
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

SETTINGS = [
    "core_margin", "target_utilization", "utilization_band", "die_aspect",
    "keepout_size", "keepout_x_share", "keepout_y_share", "keepout_layers",
    "site_width", "row_height", "min_row_width", "macro_pin_edge", "macro_halo",
    "signal_layers", "grid_pin_layers",
    "scan_in_port", "scan_out_port", "asynchronous_inputs",
    "tech_lef", "cell_lefs", "macro_lefs", "flow_dir", "slvt_share_limit",
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    script = [f"source {{{path}}}", "set out {}"]
    for name in SETTINGS:
        script.append(f"lappend out {name} ${name}")
    script.append("lappend out edge_ports [array get edge_ports]")
    script.append("lappend out scan_chains [array get scan_chains]")
    script.append("foreach {k v} $out { puts \"$k\\t$v\" }")
    result = subprocess.run(["tclsh"], input="\n".join(script), text=True,
                            capture_output=True, env=os.environ)
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    for name in ("edge_ports", "scan_chains"):
        words = tcl_list(settings[name])
        settings[name] = dict(zip(words[0::2], words[1::2]))
    return settings


def tcl_list(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters, vias):
    master, pin, via, obs = None, None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif words[0] == "VIA" and master is None:
                via = vias.setdefault(words[1], set())
            elif words[0] == "END" and len(words) > 1 and via is not None and words[1] in vias:
                via = None
            elif master is not None and words[0] == "END" and len(words) > 1 and words[1] in masters:
                master, pin, obs = None, None, False
            elif master is not None:
                if words[0] == "CLASS":
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif words[0] == "OBS":
                    obs, pin = True, None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and not obs and words[0] == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif via is not None and words[0] == "LAYER":
                via.add(words[1])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")

    design["components"] = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    design["blockages"] = []
    for statement in statements(sections.get("BLOCKAGES", "")):
        layer = re.search(r"- LAYER (\w+)", statement)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            box = tuple(int(v) / scale for v in rect)
            design["blockages"].append({
                "kind": "placement" if statement.startswith("- PLACEMENT") else "routing",
                "layer": layer.group(1) if layer else None,
                "soft": "+ SOFT" in statement or "+ PARTIAL" in statement,
                "box": box,
            })

    design["vias"] = {}
    for statement in statements(sections.get("VIAS", "")):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\w+)", statement))
        design["vias"][name] = found

    design["nets"] = {}
    design["wires"] = []
    for statement in statements(sections["NETS"]):
        name = statement.split()[1]
        head = statement.split("+ ROUTED")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wires"] += [(name,) + w for w in route_shapes(statement, scale)]

    design["special"] = []
    for statement in statements(sections["SPECIALNETS"]):
        name = statement.split()[1]
        design["special"] += [(name,) + w for w in route_shapes(statement, scale)]
    return design


def route_shapes(statement, scale):
    """Wires as (layer, box) and vias as (via name, point box) of one net."""
    shapes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) / scale if len(words) > 1 and words[1].isdigit() else 0.0
        points, last = [], None
        i = 1
        while i < len(words):
            # A patch is a rectangle relative to the last point, not a point
            if words[i] == "RECT" and last is not None and i + 6 < len(words) and words[i + 1] == "(":
                dx1, dy1, dx2, dy2 = (int(v) / scale for v in words[i + 2:i + 6])
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                i += 7
                continue
            if words[i] == "(":
                x = last[0] if words[i + 1] == "*" else int(words[i + 1]) / scale
                y = last[1] if words[i + 2] == "*" else int(words[i + 2]) / scale
                last = (x, y)
                points.append(last)
                i += 4
                continue
            if last is not None and re.match(r"^[A-Za-z_]", words[i]) and words[i] not in ("RECT", "MASK", "SHAPE"):
                if words[i - 1] not in ("SHAPE", "MASK", "+"):
                    shapes.append(("via:" + words[i], (last[0], last[1], last[0], last[1])))
            i += 1
        half = width / 2.0
        for a, b in zip(points, points[1:]):
            if a[1] == b[1]:
                box = (min(a[0], b[0]), a[1] - half, max(a[0], b[0]), a[1] + half)
            else:
                box = (a[0] - half, min(a[1], b[1]), a[0] + half, max(a[1], b[1]))
            shapes.append((layer, box))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.005):
    return abs(a - b) <= tolerance


def on_grid(offset, pitch):
    return abs(offset / pitch - round(offset / pitch)) < 1e-3


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def check_outline(design, masters, settings, report, routed):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    aspect = width / height
    target = float(settings["die_aspect"])
    report.result("outline aspect", abs(aspect / target - 1.0) <= 0.01,
                  f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 against {target}:1 (1 %)")

    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"].startswith("CORE SPACER") or re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_band"])
    detail = (f"{100 * utilization:.1f} % (cells {cell_area:.0f}, macros {macro_area:.0f}, "
              f"core {core_area:.0f} um2)")
    # The target holds on the design placed before the clock tree, so a routed
    # design's figure, with tree and hold cells, is printed and not judged.
    if routed:
        print(f"NOTE  {'utilization':<22} {detail}, not judged after the clock tree")
        return
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{detail} against {100 * target:.1f} +- {100 * tolerance:.1f} %")


def keepout_box(design, settings):
    x1, y1, x2, y2 = design["die"]
    size = float(settings["keepout_size"])
    cx = x1 + float(settings["keepout_x_share"]) * (x2 - x1)
    cy = y1 + float(settings["keepout_y_share"]) * (y2 - y1)
    return (cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2)


def check_keepout(design, masters, settings, report):
    box = keepout_box(design, settings)
    size = float(settings["keepout_size"])
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def matches(candidate):
        return all(near(a, b) for a, b in zip(candidate["box"], box))

    hard = [b for b in design["blockages"] if b["kind"] == "placement" and not b["soft"] and matches(b)]
    report.result("keep-out placement", bool(hard),
                  f"hard blockage {size} x {size} um at ({cx:.2f}, {cy:.2f})")

    layers = tcl_list(settings["keepout_layers"])
    routed = {b["layer"] for b in design["blockages"] if b["kind"] == "routing" and matches(b)}
    missing = [layer for layer in layers if layer not in routed]
    report.result("keep-out routing", not missing,
                  f"blockages on {' '.join(layers)}" + (f", missing {' '.join(missing)}" if missing else ""))

    inside = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        w, h = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((component["x"], component["y"], component["x"] + w, component["y"] + h), box):
            inside.append(name)
    report.result("keep-out cells", not inside,
                  f"{len(inside)} cells inside" + (f", such as {inside[0]}" if inside else ""))

    blocked = {layer_number(layer) for layer in layers}
    shapes = []
    for net, layer, shape in design["special"] + design["wires"]:
        if layer.startswith("via:"):
            name = layer[4:]
            via_layers = design["vias"].get(name) or masters["__vias__"].get(name)
            if via_layers is None:
                raise CheckError(f"via {name} is defined nowhere")
            metal = {layer_number(l) for l in via_layers if re.fullmatch(r"M\d+", l)}
            if metal & blocked and box[0] < shape[0] < box[2] and box[1] < shape[1] < box[3]:
                shapes.append((net, name))
        elif re.fullmatch(r"M\d+", layer) and layer_number(layer) in blocked and overlaps(shape, box):
            shapes.append((net, layer))
    report.result("keep-out metal", not shapes,
                  f"{len(shapes)} shapes on {layers[0]} to {layers[-1]} inside, rails included"
                  + (f", such as {shapes[0][1]} of {shapes[0][0]}" if shapes else ""))


def check_pins(design, settings, report):
    x1, y1, x2, y2 = design["die"]
    edges = {"west": lambda p: near(p["x"], x1, 0.5), "east": lambda p: near(p["x"], x2, 0.5),
             "south": lambda p: near(p["y"], y1, 0.5), "north": lambda p: near(p["y"], y2, 0.5)}
    wrong, unmatched, count = [], [], 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((e for e, patterns in settings["edge_ports"].items()
                     if any(fnmatch.fnmatchcase(name, p) for p in tcl_list(patterns))), None)
        if edge is None:
            unmatched.append(name)
        elif pin["x"] is None or not edges[edge](pin):
            wrong.append(f"{name} off the {edge} edge")
        count += 1
    report.result("pin edges", not wrong and not unmatched,
                  f"{count} signal pins" + (f", {wrong[0]}" if wrong else "")
                  + (f", {unmatched[0]} has no edge" if unmatched else ""))


def check_macros(design, masters, settings, report):
    x1, y1, x2, y2 = design["die"]
    margin = float(settings["core_margin"])
    core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    site, row = float(settings["site_width"]), float(settings["row_height"])
    min_channel = float(settings["min_row_width"])
    halo = float(settings["macro_halo"])
    keepout = keepout_box(design, settings)

    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            w, h = master["size"]
            macros[name] = (component, (component["x"], component["y"], component["x"] + w, component["y"] + h))

    problems = []
    for name, (component, box) in macros.items():
        orient = ORIENTATIONS.get(component["orient"])
        if orient is None:
            problems.append(f"{name} in {component['orient']}")
            continue
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} not placed")
            continue
        if not (on_grid(box[0] - core[0], site) and on_grid(box[1] - core[1], row)):
            problems.append(f"{name} off the placement grid")

        master = masters[component["master"]]
        signal_edges = set()
        for pin in master["pins"].values():
            if pin["use"] not in ("POWER", "GROUND"):
                for rect in pin["rects"]:
                    signal_edges.add("west" if rect[0] <= 0.05 else "east" if rect[2] >= master["size"][0] - 0.05 else "inner")
        if signal_edges != {settings["macro_pin_edge"]}:
            raise CheckError(f"{component['master']} has signal pins on {sorted(signal_edges)}")
        edge = PIN_EDGE[orient]

        # Rows in front of the pin edge, inside the halos, up to another
        # macro, the keep-out or the core edge
        obstacles = [(other_box, 2 * halo) for other, (_, other_box) in macros.items() if other != name]
        obstacles.append((keepout, halo))
        if edge == "west":
            rows = box[0] - core[0] - halo
            for other_box, halos in obstacles:
                if other_box[1] < box[3] and box[1] < other_box[3] and other_box[2] <= box[0] + 0.001:
                    rows = min(rows, box[0] - other_box[2] - halos)
        else:
            rows = core[2] - box[2] - halo
            for other_box, halos in obstacles:
                if other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] >= box[2] - 0.001:
                    rows = min(rows, other_box[0] - box[2] - halos)
        if rows < min_channel:
            problems.append(f"{name} ({orient}) pins face {rows:.2f} um of rows on the {edge}")
    report.result("macros", not problems and len(macros) > 0,
                  f"{len(macros)} macros in R0, MY, MX or R180, on the grid, pins facing at least "
                  f"{min_channel} um of rows" + (f"; {problems[0]}" if problems else ""))


def check_slvt(design, masters, settings, report):
    cells = slvt = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE"):
            continue
        if master["class"].startswith("CORE SPACER") or re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        cells += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
    if cells == 0:
        raise CheckError("no standard cells to count")
    limit = float(settings["slvt_share_limit"])
    report.result("SLVT share", slvt / cells <= limit,
                  f"{100 * slvt / cells:.1f} % of {cells} cells (at most {100 * limit:.0f} %)")


def check_layers(design, settings, report):
    low, high = (layer_number(l) for l in settings["signal_layers"].split("-"))
    report.result("signal layer range", high <= 7 and low >= 1,
                  f"settings route signals on {settings['signal_layers']}")
    too_high = [f"pin {name} on {layer}" for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"] if layer_number(layer) > high]
    too_high += [f"net {net} on {layer}" for net, layer, _ in design["wires"]
                 if re.fullmatch(r"M\d+", layer) and layer_number(layer) > high]
    report.result("signal layers used", not too_high,
                  f"no signal pin or wire above M{high}" + (f"; {too_high[0]}" if too_high else ""))
    grid = set(tcl_list(settings["grid_pin_layers"]))
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report.result("supply pins", bool(supply) and all(set(p["layers"]) <= grid for p in supply),
                  f"{len(supply)} supply pins on {' '.join(sorted(grid))}")


def check_chains(design, masters, settings, report):
    pins_of = design["nets"]
    net_of = {}
    port_net = {}
    for net, connections in pins_of.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net

    def master_of(inst):
        return masters[design["components"][inst]["master"]]

    def driver(net):
        for inst, pin in pins_of.get(net, []):
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif master_of(inst)["pins"][pin]["direction"] == "OUTPUT":
                return (inst, pin)
        return None

    outputs_of = {}
    for inst, component in design["components"].items():
        outputs_of[inst] = [p for p, d in masters[component["master"]]["pins"].items() if d["direction"] == "OUTPUT"]

    def single_input(inst):
        pins = [p for p, d in master_of(inst)["pins"].items()
                if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND")]
        return pins[0] if len(pins) == 1 else None

    def trace(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            if design["components"][inst]["master"].startswith("ICG"):
                net = net_of.get((inst, "CLK"))
                continue
            follow = single_input(inst)
            if follow is None:
                return inst
            net = net_of.get((inst, follow))
        return None

    flops = {inst for inst, component in design["components"].items() if component["master"].startswith("SDFH")}
    clock_of = {inst: trace(net_of.get((inst, "CLK"))) for inst in flops}
    asynchronous = set(tcl_list(settings["asynchronous_inputs"]))

    def first_stage(inst):
        source = trace(net_of.get((inst, "D")))
        return source in asynchronous or (source in clock_of and clock_of[source] != clock_of[inst])

    def chain_loads(net, depth=0):
        """Scan inputs and output ports that a net reaches through buffers."""
        scan_inputs, ports = [], []
        for inst, pin in pins_of.get(net, []):
            if inst == "PIN":
                ports.append(pin)
            elif inst in flops and pin == "SI":
                scan_inputs.append(inst)
            elif depth < 8 and inst not in flops and single_input(inst) == pin and \
                    re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                for out in outputs_of[inst]:
                    more_inputs, more_ports = chain_loads(net_of.get((inst, out)), depth + 1)
                    scan_inputs += more_inputs
                    ports += more_ports
        return scan_inputs, ports

    expected = sum(int(v) for v in settings["scan_chains"].values())
    chained, lengths, problems = set(), {}, []
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    for index in range(expected):
        port_in, port_out = f"{scan_in}[{index}]", f"{scan_out}[{index}]"
        if port_in not in port_net or port_out not in port_net:
            problems.append(f"no ports {port_in} and {port_out}")
            continue
        net, chain = port_net[port_in], []
        while True:
            following, ports = chain_loads(net)
            if port_out in ports and chain:
                break
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                break
            inst = following[0]
            if inst in chained or len(chain) > len(flops):
                problems.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            chained.add(inst)
            net = net_of.get((inst, "QN"))
        if not chain:
            continue
        clocks = {clock_of[inst] for inst in chain}
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(c) for c in clocks)}")
        if first_stage(chain[-1]):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths.setdefault(clocks.pop() if len(clocks) == 1 else None, []).append(len(chain))

    for clock, count in settings["scan_chains"].items():
        found = lengths.get(clock, [])
        if len(found) != int(count):
            problems.append(f"{len(found)} chains on {clock}, {count} planned")
        elif max(found) - min(found) > 1:
            problems.append(f"chains on {clock} range from {min(found)} to {max(found)} flops")
    left = flops - chained
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    summary = ", ".join(f"{clock}: {' '.join(str(n) for n in found)}" for clock, found in lengths.items())
    report.result("scan chains", not problems,
                  f"{sum(len(v) for v in lengths.values())} chains ({summary})"
                  + (f"; {problems[0]}" if problems else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: FLOW_DIR/3_place.def)")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the final layout: every check but utilization")
    args = parser.parse_args()

    report = Report()
    try:
        for name in ("FLOW_DIR", "PLATFORM_DIR"):
            if name not in os.environ:
                raise CheckError(f"{name} is not set")
        settings = read_settings(args.settings)
        masters, vias = {}, {}
        for lef in [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]):
            read_lef(lef, masters, vias)
        masters["__vias__"] = vias
        design = read_def(args.def_file or os.path.join(settings["flow_dir"], "3_place.def"))

        check_outline(design, masters, settings, report, args.routed)
        check_keepout(design, masters, settings, report)
        check_pins(design, settings, report)
        check_macros(design, masters, settings, report)
        check_layers(design, settings, report)
        check_slvt(design, masters, settings, report)
        check_chains(design, masters, settings, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  cannot check: {type(error).__name__}: {error}")
        return 1

    print(f"{'PASS' if report.failures == 0 else 'FAIL'}  floorplan: {report.failures} of the checks missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
