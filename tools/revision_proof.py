#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_proof.py  eqcheck proofs between the revisions' netlists
# ----------------------------------------------------------------------------
# Compares two netlists register by register (registers: paired) in the real
# folder FOLDER, with the inputs one folder below. --strip-scan takes the
# scan outputs off both, holds scan_en low and drops the control rule. --cut FILE gives the data pin
# of every register listed in FILE a new input port, the same in both
# netlists, so that those registers' next states are taken as free.
# Verdicts:
#   --expect equal         passes on EQUIVALENT only
#   --expect differ        passes on NOT-EQUIVALENT with the complete list of
#                          differing registers written to --registers
#   --expect differ-list   passes on NOT-EQUIVALENT whose complete list of
#                          differing registers equals the one in --registers
# --points FILE takes the place of --registers under differ-list. FILE names
# registers and macro pins (instance:pin), and the differing points are read
# from eqcheck's diagnosis, since a clock gate in front of a macro pin has no
# partner and ends the comparison at its first difference. Only candidate
# clock gates that feed listed macro pins alone may go without a partner.
# --only-golden FILE and --only-candidate FILE name the registers that only
# one netlist holds. Each is taken out, and its output becomes an input port
# of both netlists, so that the registers that read it see a free value. A
# register of one netlist alone that its list does not name, and a listed
# register that is missing or has a partner, fail the proof before the run.
# --golden-top and --candidate-top name the top modules.
# Every other outcome, an undecided or truncated search included, fails.

import argparse
import gzip
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from equivalence_job import strip_scan_outputs  # noqa: E402
from gate_proof import library_cells, run_check  # noqa: E402

TOP = "weidenbach_cmp"


def fail(message):
    print(f"FAIL revision proof: {message}")
    sys.exit(1)


def read_list(path):
    names = [line.split("#")[0].strip() for line in pathlib.Path(path).read_text().splitlines()]
    names = [name for name in names if name]
    if not names:
        fail(f"{path} lists no register")
    return names


def cut_registers(text, registers, top=TOP):
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = []
    for index, register in enumerate(registers):
        port = f"revision_cut_{index}"
        start = text.find("\\" + register + " ")
        if start < 0:
            fail(f"no register {register} in the netlist")
        end = text.find(");", start)
        body = text[start:end]
        new_body, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".D({port})", body, count=1)
        if count != 1:
            fail(f"register {register} has no data pin")
        text = text[:start] + new_body + text[end:]
        ports.append(port)
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    text = text[:header.end(1)] + "".join(f",\n    {port}" for port in ports) + text[header.end(1):]
    declaration = re.search(r"^\s*input\s", text[header.end():], re.M)
    if not declaration:
        fail("no input declaration in the netlist")
    at = header.end() + declaration.start()
    text = text[:at] + "".join(f"\n  input {port};" for port in ports) + text[at:]
    return text


# ----------------------------------------------------------------------------
# Registers of one netlist alone
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def register_instances(text, cells):
    """Flip-flops and latches by name, with the span of their text"""
    registers = {}
    for match in INSTANCE.finditer(text):
        cell = cells.get(match.group(1))
        if cell and cell["state"] and not cell["memory"] and not cell["gate"]:
            registers[match.group(2).lstrip("\\")] = match
    return registers


def unpaired_registers(texts, lists, cells):
    found = [register_instances(text, cells) for text in texts]
    for side, (own, other, listed) in enumerate(((found[0], found[1], lists[0]), (found[1], found[0], lists[1]))):
        role = ("golden", "candidate")[side]
        missing = sorted(set(listed) - set(own))
        paired = sorted(set(listed) & set(other))
        unlisted = sorted(set(own) - set(other) - set(listed))
        if missing:
            fail(f"listed only in the {role} netlist but not found there: {missing}")
        if paired:
            fail(f"listed only in the {role} netlist but present in both: {paired}")
        if unlisted:
            fail(f"registers only in the {role} netlist, on no list: {unlisted}")
    return found


def free_registers(text, top, registers, taken, ports, cells):
    """Takes the registers out, drives their outputs from their ports, and
    gives the netlist every port of the proof"""
    pieces, assigns, at = [], [], 0
    for name in sorted(taken, key=lambda name: registers[name].start()):
        match = registers[name]
        outputs = cells[match.group(1)]["outputs"]
        nets = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
                if pin in outputs]
        if not nets:
            fail(f"register {name} drives no net")
        for pin, net in nets:
            assigns.append(f"  assign {net} = {'~' if pin.startswith('QN') else ''}{taken[name]};")
        pieces.append(text[at:match.start()])
        at = match.end()
    text = "".join(pieces) + text[at:]
    end = text.rfind("endmodule")
    text = text[:end] + "".join(line + "\n" for line in assigns) + text[end:]
    return add_inputs(text, top, ports)


def add_inputs(text, top, ports):
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    text = text[:header.end(1)] + "".join(f",\n    {port}" for port in ports) + text[header.end(1):]
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    declaration = re.search(r"^\s*input\s", text[header.end():], re.M)
    if not declaration:
        fail("no input declaration in the netlist")
    at = header.end() + declaration.start()
    return text[:at] + "".join(f"\n  input {port};" for port in ports) + text[at:]


def differing_registers(report):
    comparison = report.get("comparison") or {}
    if comparison.get("differences_truncated") is not False:
        fail("the list of differences is truncated or missing")
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided", 1) != 0:
        fail("some points are undecided")
    names = set()
    for difference in comparison.get("differences") or []:
        point = difference.get("golden", "")
        register, _, pin = point.rpartition(":")
        if pin != "data" or not register:
            fail(f"difference at {point}, which is no register's data")
        names.add(register)
    if not names:
        fail("the report lists no difference")
    return sorted(names)


def read_library(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def macro_cells(libraries):
    cells = set()
    for library in libraries:
        text = read_library(library)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"^\s*memory\s*\(", text[start:end], re.M):
                cells.add(name)
    return cells


def netlist_instances(text):
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def macro_pin(point, instances, macros):
    instance, _, pin = point.rpartition(".")
    cell, pins = instances.get(instance, (None, {}))
    if cell in macros and re.sub(r"\[\d+\]$", "", pin) in pins:
        return f"{instance}:{pin}"
    return None


def net_readers(instances):
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, cell, pin))
    return readers


def gate_sinks(gate, instances, readers):
    """Pins fed by a clock gate's output, followed through buffers"""
    output = instances[gate][1].get("GCLK")
    if not output:
        fail(f"clock gate {gate} has no GCLK pin")
    nets, sinks = [output], []
    while nets:
        net = nets.pop()
        for name, cell, pin in readers.get(net, []):
            if re.match(r"(BUF|HB)", cell):
                if pin == "A":
                    nets.append(instances[name][1].get("Y"))
            elif not (name == gate and pin == "GCLK"):
                sinks.append(f"{name}:{pin}")
    return sinks


def differing_points(report, instances, libraries):
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    if diagnosis.get("undecided", 1) != 0 or diagnosis.get("open"):
        fail("some points are undecided")
    failing = diagnosis.get("failing") or []
    if diagnosis.get("failing_found") != len(failing):
        fail(f"the diagnosis lists {len(failing)} of {diagnosis.get('failing_found')} differing points")
    found = {entry.get("golden", "") for entry in failing}
    compared = {difference.get("golden", "") for difference in comparison.get("differences") or []}
    if not compared <= found or (comparison.get("differences_truncated") is False and compared != found):
        fail("the comparison and the diagnosis name different points")
    reasons = {reason.get("code") for reason in report.get("reasons") or []}
    if not reasons <= {"unmatched-registers"}:
        fail(f"reasons {sorted(reasons)} beside the differences")

    macros = macro_cells(libraries)
    names = set()
    for point in found:
        register, _, pin = point.rpartition(":")
        if pin == "data" and register:
            names.add(register)
            continue
        name = macro_pin(point, instances, macros)
        if not name:
            fail(f"difference at {point}, which is no register's data and no macro pin")
        names.add(name)
    if not names:
        fail("the report lists no difference")
    return sorted(names)


def unpaired_gates(report, instances, listed):
    reasons = {reason.get("code") for reason in report.get("reasons") or []}
    gates = []
    readers = net_readers(instances)
    for entry in (report.get("diagnosis") or {}).get("unmatched") or []:
        register = entry.get("register", "")
        if entry.get("design") != "candidate" or not str(entry.get("cause", "")).startswith("gate") \
                or register not in instances:
            fail(f"register without partner: {entry.get('design')} {register} ({entry.get('cause')})")
        sinks = gate_sinks(register, instances, readers)
        others = [sink for sink in sinks if sink not in listed]
        if not sinks:
            fail(f"clock gate {register} without partner feeds no pin")
        if others:
            fail(f"clock gate {register} without partner feeds unlisted pins {sorted(others)}")
        gates.append(register)
    if "unmatched-registers" in reasons and not gates:
        fail("registers do not pair, and the diagnosis names none")
    return sorted(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--expect", choices=["equal", "differ", "differ-list"], required=True)
    parser.add_argument("--registers")
    parser.add_argument("--points")
    parser.add_argument("--cut")
    parser.add_argument("--strip-scan", action="store_true")
    parser.add_argument("--only-golden")
    parser.add_argument("--only-candidate")
    parser.add_argument("--golden-top", default=TOP)
    parser.add_argument("--candidate-top", default=TOP)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()
    if args.expect != "equal" and not args.registers and not (args.expect == "differ-list" and args.points):
        fail("--registers is needed")
    if args.points and (args.expect != "differ-list" or args.registers):
        fail("--points goes with --expect differ-list and without --registers")

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    cut = read_list(args.cut) if args.cut else []
    tops = {"reference": args.golden_top, "netlist": args.candidate_top}
    texts = {role: pathlib.Path(source).read_text() for role, source in (("reference", args.golden), ("netlist", args.candidate))}

    # Registers of one netlist alone, each given a port of its own
    only = [read_list(path) if path else [] for path in (args.only_golden, args.only_candidate)]
    if any(only):
        if args.strip_scan or cut:
            fail("--only-golden and --only-candidate go without --strip-scan and --cut")
        cells = library_cells(args.lib)
        found = unpaired_registers([texts["reference"], texts["netlist"]], only, cells)
        ports = [f"revision_free_{index}" for index in range(len(only[0]) + len(only[1]))]
        taken = [dict(zip(only[0], ports)), dict(zip(only[1], ports[len(only[0]):]))]
        for side, role in enumerate(("reference", "netlist")):
            texts[role] = free_registers(texts[role], tops[role], found[side], taken[side], ports, cells)
    for role, text in texts.items():
        if args.strip_scan:
            text = strip_scan_outputs(text)
        if cut:
            text = cut_registers(text, cut, tops[role])
        (inputs / f"{role}.v").write_text(text)

    # A job file, since the control rule can be dropped only there: the
    # scan links of a layout read registers that the synthesized netlist
    # leaves unread, and scan_en is held low
    options = []
    if args.strip_scan:
        options += ["constants: {scan_en: 0}", "control_rule: off"]
    if args.points:
        options += ["max_reported_differences: 256"]
    status = run_check(folder, ("in/reference.v", "in/netlist.v"), (args.golden_top, args.candidate_top), args, options, 6)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"no report: {error}")
    verdict = report.get("verdict")
    unpaired = f", {len(only[0])} registers only in the golden and {len(only[1])} only in the candidate" if any(only) else ""

    if args.expect == "equal":
        if status != 0 or verdict != "EQUIVALENT":
            fail(f"exit {status}, {verdict}, not proved equal")
        print(f"PASS revision proof: equal ({args.golden} against {args.candidate}{', cut ' + str(len(cut)) if cut else ''}{unpaired})")
        return
    if status != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"exit {status}, {verdict}, where a difference was expected")
    if args.points:
        expected = sorted(read_list(args.points))
        instances = netlist_instances((inputs / "netlist.v").read_text())
        names = differing_points(report, instances, args.lib)
        if names != expected:
            extra = sorted(set(names) - set(expected))
            missing = sorted(set(expected) - set(names))
            fail(f"differing points do not match the list: not listed {extra}, listed but equal {missing}")
        gates = unpaired_gates(report, instances, set(expected))
        pins = sum(1 for name in names if ":" in name)
        print(f"PASS revision proof: exactly the {len(names)} listed points differ "
              f"({len(names) - pins} registers, {pins} macro pins), {len(gates)} clock gates without partner{unpaired}")
        return
    names = differing_registers(report)
    if args.expect == "differ":
        pathlib.Path(args.registers).write_text("".join(name + "\n" for name in names))
        print(f"PASS revision proof: {len(names)} registers differ, listed in {args.registers}")
        for name in names:
            print(f"  {name}")
        return
    expected = sorted(read_list(args.registers))
    if names != expected:
        extra = sorted(set(names) - set(expected))
        missing = sorted(set(expected) - set(names))
        fail(f"differing registers do not match the list: not listed {extra}, listed but equal {missing}")
    print(f"PASS revision proof: exactly the {len(names)} listed registers differ{unpaired}")


if __name__ == "__main__":
    main()
