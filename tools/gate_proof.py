#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_proof.py  eqcheck proof of each macro clock gate's enable
# ----------------------------------------------------------------------------
# Each macro clock pin of --gated-pin CELL:CLOCK:ENABLE must be driven,
# through buffers alone, by a library clock gate, whose enable is ENA | SE.
# A copy of the netlist gets two outputs for each gate, and eqcheck compares
# it register by register with a copy where both are tied to 1:
#   scan_en | ~macro enable | gate enable   (scan_en low: implied)
#   ~scan_en | ~gate enable                 (scan_en high: closed in shift)
# The claims then hold in every state of the registers, which needs no
# induction while the gate's enable is formed in the macro's own cycle. A
# gate whose enable reads a register that the macro's enable does not read
# fails, since an enable formed earlier needs a proof from reset. --top
# names the top module of a derivative.

import argparse
import gzip
import json
import pathlib
import re
import subprocess
import sys

TOP = "weidenbach_cmp"
BUFFER = re.compile(r"(BUF|HB)")
RESULTS = {}


def fail(message):
    print(f"FAIL gate proof: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

def read_library(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def library_cells(libraries):
    """Pin directions of every cell, and whether the cell holds state"""
    cells = {}
    for library in libraries:
        text = read_library(library)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            outputs = set()
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*(\w+)",
                                   body, re.M | re.S):
                if pin.group(3) == "output":
                    outputs.add(pin.group(1))
            cells[name] = {
                "outputs": outputs,
                "state": bool(re.search(r"^\s*(ff|latch|statetable|memory)\s*\(", body, re.M)),
                "memory": bool(re.search(r"^\s*memory\s*\(", body, re.M)),
                "gate": "clock_gating_integrated_cell" in body,
            }
    return cells


def split_nets(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        connection = connection.strip("{} ")
        return [net.strip() for net in re.findall(r"\\\S+\s|[^,\s]+", connection)]
    return [connection]


def net_name(token):
    return token.strip().lstrip("\\").strip()


def read_netlist(text, top):
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    instances = {}
    tokens = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            nets = split_nets(connection)
            pins[pin] = [net_name(net) for net in nets]
            for net in nets:
                tokens.setdefault(net_name(net), net.strip() + " " if net.startswith("\\") else net.strip())
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if "scan_en" not in inputs:
        fail("the netlist has no input scan_en")
    return header, inputs, instances, tokens


def single_net(instances, instance, pin):
    cell, pins = instances[instance]
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        return None
    return nets[0]


# ----------------------------------------------------------------------------
# Gates and cones
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text, cells, top=TOP):
        self.header, self.inputs, self.instances, self.tokens = read_netlist(text, top)
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in cells and not pins:
                del self.instances[name]
                continue
            if cell not in cells:
                fail(f"cell {cell} of {name} is in no library")
            for pin in cells[cell]["outputs"]:
                for net in pins.get(pin, []):
                    self.driver[net] = (name, pin)
        self.cones = {}

    def source(self, net):
        """The driving instance and pin of a net, followed back through buffers"""
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            if not BUFFER.match(cell):
                return name, pin
            net = single_net(self.instances, name, "A")
        return None, net

    def leaf(self, net):
        if net in self.inputs:
            return frozenset({("input", net)})
        if re.fullmatch(r"\d*'[bh][01x]+", net):
            return frozenset()
        if net not in self.driver:
            return frozenset({("undriven", net)})
        name, _ = self.driver[net]
        cell = self.cells[self.instances[name][0]]
        if cell["state"]:
            return frozenset({("macro" if cell["memory"] else "register", name)})
        return None

    def fanin(self, net):
        name, _ = self.driver[net]
        cell, pins = self.instances[name]
        outputs = self.cells[cell]["outputs"]
        return [other for pin, nets in pins.items() if pin not in outputs for other in nets]

    def cone(self, net):
        """Registers, macros and inputs that a net's logic reads in the same cycle"""
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cones:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.cones[current] = leaf
            elif expanded:
                leaves = set()
                for other in self.fanin(current):
                    leaves |= self.cones.get(other, frozenset({("loop", other)}))
                self.cones[current] = frozenset(leaves)
                open_nets.discard(current)
            elif current not in open_nets:
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((other, False) for other in self.fanin(current) if other not in self.cones)
        return self.cones[net]


def find_gates(netlist, gated_pins):
    gates = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        for macro_cell, clock, enable in gated_pins:
            if cell != macro_cell:
                continue
            point = f"{name}:{clock}"
            clock_net = single_net(netlist.instances, name, clock)
            enable_net = single_net(netlist.instances, name, enable)
            gate, pin = netlist.source(clock_net) if clock_net else (None, None)
            gate_cell = netlist.instances[gate][0] if gate else None
            if not gate or not netlist.cells[gate_cell]["gate"]:
                RESULTS[point] = f"FAIL gate {point}: driven by {gate or pin} ({gate_cell or 'no cell'}), not by a clock gate"
                continue
            ena = single_net(netlist.instances, gate, "ENA")
            se = single_net(netlist.instances, gate, "SE")
            if not (ena and se and enable_net):
                RESULTS[point] = f"FAIL gate {point}: {gate} or the macro lacks an enable pin"
                continue
            gates.append({"point": point, "gate": gate, "macro_enable": enable_net, "ena": ena, "se": se,
                          "problems": []})
    return gates


def check_cones(netlist, gates):
    for gate in gates:
        macro = netlist.cone(gate["macro_enable"])
        own = netlist.cone(gate["ena"]) | netlist.cone(gate["se"])
        odd = sorted(leaf for leaf in own | macro if leaf[0] in ("undriven", "loop"))
        earlier = sorted(leaf[1] for leaf in own - macro if leaf[0] in ("register", "macro"))
        if odd:
            gate["problems"].append(f"its cones hold {odd[:3]}")
        if earlier:
            gate["problems"].append(f"its enable reads {earlier[:3]}, which the macro's enable does not, "
                                    f"and an enable formed earlier needs induction from reset")
        gate["registers"] = len([leaf for leaf in own if leaf[0] == "register"])


# ----------------------------------------------------------------------------
# Proof netlists
# ----------------------------------------------------------------------------

def proof_netlist(text, header, tokens, gates, tied):
    ports = []
    lines = []
    for index, gate in enumerate(gates):
        implied, closed = f"gate_implied_{index}", f"gate_closed_{index}"
        ports += [implied, closed]
        macro, ena, se = (tokens[gate[key]] for key in ("macro_enable", "ena", "se"))
        if tied:
            lines += [f"  assign {implied} = 1'b1;", f"  assign {closed} = 1'b1;"]
        else:
            lines += [f"  assign {implied} = scan_en | ~{macro} | {ena} | {se};",
                      f"  assign {closed} = ~scan_en | ~({ena} | {se});"]
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    names = "".join(f",\n    {port}" for port in ports)
    declarations = "".join(f"\n  output {port};" for port in ports)
    at = header.end() + len(names)
    text = text[:header.end(1)] + names + text[header.end(1):]
    return text[:at] + declarations + text[at:]


def run_check(folder, inputs, tops, args, options, tail, timeout=None):
    """Runs eqcheck in folder on the two netlists of inputs, register by
    register, with the libraries, clocks, budget and threads of args, and
    prints the last lines of its output. Gives its exit status, or None
    where it ran out of time."""
    libraries = ", ".join(f"'{library}'" for library in args.lib)
    job = [
        f"input_paths: [{', '.join(inputs)}]",
        f"verilog_design1_top: {tops[0]}",
        f"verilog_design2_top: {tops[1]}",
        f"liberty_files: [{libraries}]",
        "registers: paired",
        f"clock: [{', '.join(args.clock)}]",
        *options,
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    command = ["eqcheck", "--config", "job.yaml"]
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    try:
        with open(folder / "check.log", "w") as log:
            status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    print("".join((folder / "check.log").read_text().splitlines(keepends=True)[-tail:]), end="")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--gated-pin", action="append", required=True)
    parser.add_argument("--gates", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()
    gated_pins = [tuple(entry.split(":")) for entry in args.gated_pin]
    if any(len(entry) != 3 for entry in gated_pins):
        fail("--gated-pin takes CELL:CLOCK:ENABLE")

    # Gates and their cones
    text = pathlib.Path(args.netlist).read_text()
    netlist = Netlist(text, library_cells(args.lib), args.top)
    gates = find_gates(netlist, gated_pins)
    check_cones(netlist, gates)
    points = sorted(set(RESULTS) | {gate["point"] for gate in gates})
    print(f"gate proof: {len(points)} macro clock pins, {len(gates)} driven by clock gates, in {args.netlist}")

    # Proof of both claims for every gate at once
    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "golden.v").write_text(proof_netlist(text, netlist.header, netlist.tokens, gates, True))
    (inputs / "candidate.v").write_text(proof_netlist(text, netlist.header, netlist.tokens, gates, False))

    # The control rule is dropped because the added outputs are plain logic
    # that may pulse within a cycle, where their tied copies cannot; the rest
    # of the two copies is the same netlist
    options = ["control_rule: off", f"max_reported_differences: {4 * len(gates) + 16}"]
    status = run_check(folder, ("in/golden.v", "in/candidate.v"), (args.top, args.top), args, options, 3,
                       timeout=args.budget + 300)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError):
        report = {}
    verdict = report.get("verdict")
    seconds = (report.get("resources") or {}).get("wall_s")

    # Verdict per gate
    differing = set()
    decided = status == 0 and verdict == "EQUIVALENT"
    if status == 1 and verdict == "NOT-EQUIVALENT":
        comparison = report.get("comparison") or {}
        diagnosis = report.get("diagnosis") or {}
        differing = {difference.get("golden", "") for difference in comparison.get("differences") or []}
        failing = {entry.get("golden", "") for entry in diagnosis.get("failing") or []}
        decided = comparison.get("differences_truncated") is False and diagnosis.get("undecided", 1) == 0 \
            and differing == failing and bool(differing)
        strays = sorted(point for point in differing if not re.fullmatch(r"gate_(implied|closed)_\d+", point))
        if strays:
            fail(f"the two copies differ outside the gate outputs: {strays[:5]}")
    for index, gate in enumerate(gates):
        missed = [claim for claim, port in (("enable implied", f"gate_implied_{index}"),
                                            ("closed in shift", f"gate_closed_{index}")) if port in differing]
        if not decided:
            gate["problems"].insert(0, f"undecided (exit {status}, {verdict})")
        elif missed:
            gate["problems"].insert(0, f"{' and '.join(missed)} refuted")
        if gate["problems"]:
            RESULTS[gate["point"]] = f"FAIL gate {gate['point']}: {gate['gate']}, {'; '.join(gate['problems'])}"
        else:
            RESULTS[gate["point"]] = (f"PASS gate {gate['point']}: {gate['gate']}, enable implied and closed in shift, "
                                      f"cone of {gate['registers']} registers")
    for point in points:
        print(RESULTS[point])

    passed = [point for point in points if RESULTS[point].startswith("PASS")]
    timing = f", eqcheck exit {status} {verdict} in {seconds:.1f} s" if seconds is not None else f", eqcheck exit {status}"
    if len(passed) != len(points) or len(points) < args.gates:
        fail(f"{len(passed)} of {len(points)} gates proved, {args.gates} expected{timing}")
    if len(points) != args.gates:
        fail(f"{len(points)} gated macro clock pins found, {args.gates} expected")
    print(f"PASS gate proof: {len(passed)} of {args.gates} gates proved{timing}")


if __name__ == "__main__":
    main()
