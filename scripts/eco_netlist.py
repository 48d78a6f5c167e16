#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(name.strip())
            pins = {pin: plain((net or "").strip()) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "ICG")) or master.startswith("fakeram")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?", name) else "\\" + name + " "


def register_instance(netlist, register):
    """The flop whose name is the RTL register's, as synthesis named it."""
    found = [name for name in netlist.cells
             if plain(name).split("$")[0] == register and netlist.is_register(name)]
    if len(found) != 1:
        sys.exit(f"eco: register {register} matches {len(found)} flops")
    return found[0]


def traced_register(netlist, port):
    """The flop behind an output port, through buffers and inverter pairs."""
    net = port
    for _ in range(16):
        if net not in netlist.drivers:
            sys.exit(f"eco: nothing drives {net}")
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if netlist.is_register(name):
            return name
        inputs = [value for pin, value in pins.items() if pin not in OUTPUT_PINS and value]
        if not master.startswith(("BUF", "HB", "INV")) or len(inputs) != 1:
            sys.exit(f"eco: {port} is driven through {master} {plain(name)}, not a buffer")
        net = inputs[0]
    sys.exit(f"eco: no flop within 16 buffers of {port}")


def cone(netlist, net, ports):
    """Combinational cells between a net and the flops and input ports."""
    cells = []
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves.add(net)
            continue
        if net not in netlist.drivers:
            sys.exit(f"eco: nothing drives {net} in the reference")
        name, _ = netlist.drivers[net]
        if netlist.is_register(name):
            leaves.add(net)
            continue
        cells.append(name)
        master, pins = netlist.cells[name]
        stack += [value for pin, value in pins.items() if pin not in OUTPUT_PINS and value]
    return cells, leaves


def input_ports(text):
    header = re.search(r"\bmodule\s+\w+\s*\(", text)
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[header.end():], re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def main():
    parser = argparse.ArgumentParser(
        description="Copy the fan-in cones of changed registers from the resynthesized netlist into the routed one.")
    parser.add_argument("--base", type=Path, required=True, help="netlist of the start database")
    parser.add_argument("--reference", type=Path, required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--register", action="append", default=[], help="RTL name of a changed register")
    parser.add_argument("--output-port", action="append", default=[],
                        help="output port whose flop changed, found by tracing")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    reference = Netlist(args.reference)
    ports = input_ports(reference.text)

    # CHANGED REGISTERS
    targets = [(register, register_instance(reference, register), register_instance(base, register))
               for register in args.register]
    for port in args.output_port:
        flop = traced_register(reference, port)
        targets.append((port, flop, traced_register(base, port)))
        if flop != targets[-1][2]:
            sys.exit(f"eco: {port} comes from {plain(flop)} in the reference and {plain(targets[-1][2])} in the base")

    # CONES
    # Each cone is copied whole under new names. Its leaves are flop outputs,
    # found in the base by the flop's name and pin, and input ports.
    new_cells = []
    new_nets = set()
    report = {"registers": [], "cells": 0}
    edits = []
    counter = 0
    for label, reference_flop, base_flop in targets:
        root = reference.cells[reference_flop][1]["D"]
        cells, leaves = cone(reference, root, ports)
        names = {}
        for leaf in leaves:
            if leaf in ports:
                names[leaf] = leaf
                continue
            flop, pin = reference.drivers[leaf]
            if flop not in base.cells:
                sys.exit(f"eco: the base has no flop {plain(flop)}")
            names[leaf] = base.cells[flop][1].get(pin)
            if not names[leaf]:
                sys.exit(f"eco: pin {pin} of {plain(flop)} is open in the base")
        for cell in cells:
            master, pins = reference.cells[cell]
            for pin, net in pins.items():
                if net and net not in names:
                    counter += 1
                    names[net] = f"eco_net{counter}"
                    new_nets.add(names[net])
        for cell in cells:
            master, pins = reference.cells[cell]
            counter += 1
            connections = ", ".join(f".{pin}({verilog_name(names[net])})" for pin, net in sorted(pins.items()) if net)
            new_cells.append(f" {master} eco_cell{counter} ({connections});")
        old_d = base.cells[base_flop][1]["D"]
        report["registers"].append({"register": label, "flop": plain(base_flop), "old_d": old_d,
                                    "new_d": names[root], "cone_cells": len(cells),
                                    "leaves": sorted(names[leaf] for leaf in leaves)})
        report["cells"] += len(cells)
        # The flop's D pin moves to the copied cone.
        start, end = base.spans[base_flop]
        block, count = re.subn(r"\.D\(\s*\\?" + re.escape(old_d) + r"\s*\)", f".D({verilog_name(names[root])})",
                               base.text[start:end])
        if count != 1:
            sys.exit(f"eco: D pin of {plain(base_flop)} not found")
        edits.append((start, end, block))

    # OUTPUT
    for start, end, block in sorted(edits, reverse=True):
        base.text = base.text[:start] + block + base.text[end:]
    body_end = base.text.rindex("endmodule")
    declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
    text = base.text[:body_end] + declarations + "\n".join(new_cells) + "\n" + base.text[body_end:]
    args.out.write_text(text)
    args.report.write_text(json.dumps(report, indent=2) + "\n")
    for entry in report["registers"]:
        print(f"eco: {entry['register']} ({entry['flop']}): cone of {entry['cone_cells']} cells, "
              f"D {entry['old_d']} -> {entry['new_d']}")


if __name__ == "__main__":
    main()
