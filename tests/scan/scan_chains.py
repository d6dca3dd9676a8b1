#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Trace the scan chains of a flat netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.widths = {}
        self.outputs = set()
        self.scan_out = "scan_out"
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            port = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
            if port:
                low, high = sorted(int(bound or 0) for bound in port.group(2, 3))
                self.widths[port.group(4)] = high - low + 1
                if port.group(1) == "output":
                    if port.group(2) is None:
                        self.outputs.add(port.group(4))
                    else:
                        self.outputs.update(f"{port.group(4)}[{bit}]" for bit in range(low, high + 1))
                continue
            if not statement or statement.startswith(("wire", "endmodule")):
                continue
            if statement.startswith("assign"):
                self.read_assign(statement)
            else:
                self.read_instance(statement)

    def read_assign(self, statement):
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:80]}")
        self.alias[net_name(match.group(1))] = net_name(match.group(2))

    def read_instance(self, statement):
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:80]}")
        cell, name, pins = match.group(1), net_name(match.group(2)), {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", match.group(3)):
            if not net.strip().startswith("{"):
                pins[pin] = net_name(net)
        self.cells[name] = (cell, pins)
        for pin, net in pins.items():
            self.loads[net].append((name, pin))

    # A port is driven through an assign, or directly when a cell output
    # carries the port's own name, as a scan output does after port buffering.
    # Functional outputs that a chain flop also drives are no chain ends.
    def driven_ports(self, net):
        ports = [port for port, source in self.alias.items() if source == net]
        if net in self.outputs and net.split("[")[0] == self.scan_out:
            ports.append(net)
        return ports


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# From a net, pass buffers and inverters to the scan inputs and output ports
# they reach. Returns a list of (kind, name, inversions, inverters).
def reach(netlist, net, depth=0):
    if depth > 32:
        raise ChainError(f"buffer tree too deep at {net}")
    found = [("port", port, 0, 0) for port in netlist.driven_ports(net)]
    for name, pin in netlist.loads[net]:
        cell, pins = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", name, 0, 0))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
            invert = 1 if INVERTER.match(cell) else 0
            for kind, end, inversions, inverters in reach(netlist, pins["Y"], depth + 1):
                found.append((kind, end, inversions + invert, inverters + invert))
    return found


def trace(netlist, index, port_in, port_out):
    start = f"{port_in}[{index}]"
    end = f"{port_out}[{index}]"
    order, inversions, inverters = [], 0, 0
    visited = set()
    net = start
    while True:
        targets = reach(netlist, net)
        if len(targets) != 1:
            names = ", ".join(target[1] for target in targets) or "nothing"
            where = order[-1] if order else start
            raise ChainError(f"chain {index}: {where} reaches {names}, not exactly one scan input")
        kind, name, path_inversions, path_inverters = targets[0]
        inversions += path_inversions
        inverters += path_inverters
        if kind == "port":
            if name != end:
                raise ChainError(f"chain {index} ends on {name}, not {end}")
            return order, inversions % 2, inverters
        if name in visited:
            raise ChainError(f"chain {index} loops at {name}")
        visited.add(name)
        order.append(name)
        inversions += 1
        net = netlist.cells[name][1].get("QN")
        if net is None:
            raise ChainError(f"chain {index}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        netlist.scan_out = args.scan_out
        count = netlist.widths.get(args.scan_in, 0)
        if count == 0 or netlist.widths.get(args.scan_out) != count:
            raise ChainError(f"no matching ports {args.scan_in} and {args.scan_out}")
        chains = [trace(netlist, i, args.scan_in, args.scan_out) for i in range(count)]
    except (ChainError, OSError, ValueError) as error:
        sys.exit(f"scan chains: {error}")

    # Every scan flop sits on exactly one chain
    on_chain = [name for order, _, _ in chains for name in order]
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    left_out = sorted(scan_flops - set(on_chain))
    if left_out:
        sys.exit(f"scan chains: {len(left_out)} scan flops on no chain, first {left_out[0]}")
    if len(on_chain) != len(set(on_chain)):
        sys.exit("scan chains: a scan flop is on two chains")

    # Lengths and parities for the testbench
    lengths = ", ".join(str(len(order)) for order, _, _ in chains)
    parities = ", ".join(f"1'b{parity}" for _, parity, _ in chains)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(
        f"localparam int SCAN_CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{parities}}};\n")

    print(f"scan chains: {len(on_chain)} scan flops on {count} chains of {args.netlist}")
    print(f"{'chain':>5}  {'flops':>5}  {'inverters':>9}  {'inverts':>7}  first and last flop")
    for i, (order, parity, inverters) in enumerate(chains):
        print(f"{i:>5}  {len(order):>5}  {inverters:>9}  {parity:>7}  {order[0]} .. {order[-1]}")


if __name__ == "__main__":
    main()
