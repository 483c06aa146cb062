#!/usr/bin/env python3
# =============================================================================
# eco_cones.py    Changed register cones between two netlists
# =============================================================================
"""Write the cells that an ECO adds to the routed database, as a Tcl file,
from the synthesized netlist of the patched RTL.

An endpoint is an input pin of a register, clock gate or macro (its clock pin
aside). Its cone is the logic back to register and macro outputs and input
ports. The endpoints of the registers named on the command line take the
cones of the new netlist, which are copied whole. Synthesis restructures the
whole netlist after a small change, so cones are not compared to find the
changed registers. The ECO's equivalence proof against the new RTL fails if
one was left out.

Only register outputs and input ports are taken from the database. Its
inner nets are not reused, even where one has the name, driver and cone of
a net of the new netlist, because the layout's repair rebuilds logic with
the freedom that the released design allows. A first trial that reused
such nets gave three response registers another next state than the
patched RTL.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_nets(text):
    """Nets of one pin connection, most significant bit first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        return [unescape(part) for part in text.split(",") if part.strip()]
    return [unescape(text)]


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}      # name -> (master, {pin: net})
        self.driver = {}     # net -> (cell, pin)
        self.inputs = set()
        self.output_ports = []
        with open(path) as stream:
            text = stream.read()
        body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                if statement.startswith("endmodule"):
                    break
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.read_port(words[0], words[1])
                continue
            if words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not supported: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            if master not in outputs:
                raise SystemExit(f"{path}: {name}: master {master} is in no LEF")
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                bits = split_nets(nets)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)

    def read_port(self, direction, declaration):
        match = re.match(r"^(?:\[(\d+):(\d+)\]\s*)?(\S+)$", declaration.strip())
        if not match:
            raise SystemExit(f"unparsed port declaration: {declaration}")
        high, low, name = match.groups()
        names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        if direction == "input":
            self.inputs.update(names)
        else:
            self.output_ports.extend(names)

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell][0]))

    def endpoints(self, outputs):
        """(cell, pin) -> net for every endpoint, output ports as ('', port)."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs[master] and pin not in CLOCK_PINS:
                    points[(name, pin)] = net
        for port in self.output_ports:
            points[("", port)] = port
        return points


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"name not representable in the Tcl list: {text}")
    return "{" + text + "}"


def new_name(name):
    unit, dot, rest = name.partition(".")
    return f"{unit}.eco_{rest}" if dot else f"eco_{name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="glob of the instance names of changed registers")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    args = parser.parse_args()

    outputs = read_lef_directions(args.lef)
    new = Netlist(args.new, outputs)

    database = Netlist(args.database, outputs)

    # Endpoints of the changed registers
    changed = []
    for point, net in sorted(new.endpoints(outputs).items()):
        cell, _ = point
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.registers):
            if cell not in database.cells:
                raise SystemExit(f"register {cell} of the new netlist is not in the database")
            changed.append((point, net))
    for pattern in args.registers:
        if not any(fnmatch.fnmatchcase(cell, pattern) for (cell, _), _ in changed):
            raise SystemExit(f"--registers {pattern} matches no register of the new netlist")

    # Walk the changed cones of the new netlist
    copied = {}
    reused = {}
    leaves = {}
    stack = [net for _, net in changed]
    while stack:
        net = stack.pop()
        if net in reused or net in copied or net in leaves:
            continue
        if net in new.inputs:
            if net not in database.inputs:
                raise SystemExit(f"input port {net} is not in the database")
            reused[net] = net
            continue
        if net not in new.driver:
            raise SystemExit(f"net {net} of a changed cone has no driver")
        cell, pin = new.driver[net]
        if new.is_sequential(cell):
            if cell not in database.cells:
                raise SystemExit(f"register {cell} of the new netlist is not in the database")
            leaves[net] = (cell, pin)
            continue
        copied[net] = cell
        master, pins = new.cells[cell]
        for pin, source in pins.items():
            if pin.split("[")[0] not in outputs[master]:
                stack.append(source)

    cells = sorted(set(copied.values()))
    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py from\n")
        stream.write(f"#   {args.new}\n# Do not edit.\n\n")
        stream.write("set eco_endpoints {\n")
        for (cell, pin), net in changed:
            target = reused.get(net, new_name(net))
            stream.write(f"  {{{tcl_word(cell)} {tcl_word(pin)} {tcl_word(target)}}}\n")
        stream.write("}\n\n# Register outputs, by the new name of the net that they drive\n")
        stream.write("set eco_leaves {\n")
        for net, (cell, pin) in sorted(leaves.items()):
            stream.write(f"  {{{tcl_word(new_name(net))} {tcl_word(cell)} {tcl_word(pin)}}}\n")
        stream.write("}\n\nset eco_cells {\n")
        for cell in cells:
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                target = reused.get(net, new_name(net))
                connections.append(f"{tcl_word(pin)} {tcl_word(target)}")
            stream.write(f"  {{{tcl_word(new_name(cell))} {tcl_word(master)} {{{' '.join(connections)}}}}}\n")
        stream.write("}\n")

    masters = Counter(new.cells[cell][0] for cell in cells)
    print(f"endpoints of changed registers: {len(changed)}")
    for (cell, pin), _ in changed[:8]:
        print(f"  changed {cell}/{pin}")
    print(f"cells copied: {len(cells)}, input ports: {len(reused)}, register outputs: {len(leaves)}")
    print("masters: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
