#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold buffers of a layout, by the kind of path
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

from def_cells import LayoutError, read_components, unescape

VT_TAGS = ("R", "L", "SL")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Hold repair names its buffers hold<N>. Chains of them are followed as one.
HOLD_NAME = re.compile(r"^hold\d+$")

# Classes in the order of the table
CLASSES = [
    ("scan_same_leaf", "scan shift, same leaf buffer"),
    ("scan_other_branch", "scan shift, other clock branch"),
    ("scan_from_logic", "scan shift, launched through logic"),
    ("sram_inputs", "SRAM inputs"),
    ("data_same_leaf", "register data, same leaf buffer"),
    ("data_other_branch", "register data, other clock branch"),
    ("data_from_logic", "register data, launched through logic"),
    ("gate_enables", "clock gate enables"),
    ("output_ports", "output ports"),
]


def read_lef_pins(paths):
    """Direction of every signal pin, as {macro: {pin: direction}}."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_nets(path):
    """Connections of every net as {net: [(instance, pin)]}, instance PIN for
    a port, and the set of nets marked USE CLOCK."""
    nets = {}
    clocks = set()
    declared = None
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END NETS"):
                break
            if not text:
                continue
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            if not statement.startswith("- "):
                raise LayoutError("%s line %d: cannot read net '%s'" % (path, number, statement[:80]))
            name = unescape(statement.split()[1])
            head = statement.split("+", 1)[0]
            nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(head)]
            if re.search(r"\+\s*USE\s+CLOCK\b", statement):
                clocks.add(name)
            statement = ""
        else:
            raise LayoutError("%s: no complete NETS section" % path)
    if declared != len(nets):
        raise LayoutError("%s: NETS declares %d, %d read" % (path, declared, len(nets)))
    return nets, clocks


class Layout:
    def __init__(self, def_path, lef_pins):
        self.components = read_components(def_path)
        self.nets, self.clock_nets = read_nets(def_path)
        self.lef_pins = lef_pins
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        for name, entry in self.components.items():
            if entry[0] not in lef_pins:
                raise LayoutError("%s: master %s of %s is in no LEF" % (def_path, entry[0], name))

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        try:
            return self.lef_pins[self.master(inst)][pin]
        except KeyError:
            raise LayoutError("pin %s of %s (%s) is in no LEF" % (pin, inst, self.master(inst)))

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net]
                   if (inst == "PIN" or self.direction(inst, pin) == "OUTPUT")]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"] + \
               [(inst, pin) for inst, pin in self.nets[net] if inst == "PIN" and self.driver(net) != (inst, pin)]

    def kind(self, inst):
        """register, gate, sram, buffer, inverter or logic"""
        master = self.master(inst)
        pins = self.lef_pins[master]
        if "rd_out[0]" in pins:
            return "sram"
        if "GCLK" in pins:
            return "gate"
        if "CLK" in pins:
            return "register"
        if re.match(r"^(BUF|HB)", master):
            return "buffer"
        if master.startswith("INV"):
            return "inverter"
        return "logic"

    def place(self, inst):
        master, status, x, y, orient = self.components[inst]
        return (x, y)

    def clock_path(self, inst):
        """Clock nets from the register's own up to the port, leaf first."""
        path = []
        net = self.net_of.get((inst, "CLK"))
        while net is not None and net not in path:
            path.append(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                break
            upper = driver[0]
            pin = "CLK" if self.kind(upper) == "gate" else "A"
            net = self.net_of.get((upper, pin))
        return path


def is_hold(name):
    return HOLD_NAME.match(name) is not None


def endpoints(layout, buffer):
    """Endpoints fed by a hold buffer, through further hold buffers and any
    logic, as (instance, pin) with PIN for ports."""
    found = []
    queue = [buffer]
    seen = set()
    while queue:
        inst = queue.pop()
        if inst in seen:
            continue
        seen.add(inst)
        outputs = [pin for pin, direction in layout.lef_pins[layout.master(inst)].items() if direction == "OUTPUT"]
        for pin in outputs:
            net = layout.net_of.get((inst, pin))
            if net is None:
                continue
            for load in layout.loads(net):
                kind = "port" if load[0] == "PIN" else layout.kind(load[0])
                if kind in ("buffer", "inverter", "logic"):
                    queue.append(load[0])
                else:
                    found.append(load)
    return found


def launch(layout, buffer):
    """Register that launches into the hold buffer through buffers and
    inverters alone, or None when the path comes through logic."""
    net = layout.net_of.get((buffer, "A"))
    for _ in range(64):
        if net is None:
            return None
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            return None
        kind = layout.kind(driver[0])
        if kind == "register":
            return driver[0]
        if kind not in ("buffer", "inverter"):
            return None
        net = layout.net_of.get((driver[0], "A"))
    return None


# A buffer whose endpoints are of several kinds counts as the first kind
# here. SRAM inputs come first, because the SRAM needs the most hold.
PRIORITY = ("sram", "scan", "data", "gate", "port")


def classify(layout, buffer):
    """Class of a hold buffer and, for scan and data paths, the clock levels
    above the leaf at which launch and capture part and their distance."""
    ends = endpoints(layout, buffer)
    if not ends:
        raise LayoutError("%s feeds no endpoint" % buffer)
    kinds = set()
    for inst, pin in ends:
        if inst == "PIN":
            kinds.add("port")
        elif layout.kind(inst) == "sram":
            kinds.add("sram")
        elif layout.kind(inst) == "gate" and pin in ("ENA", "SE"):
            kinds.add("gate")
        elif layout.kind(inst) == "register" and pin == "SI":
            kinds.add("scan")
        elif layout.kind(inst) == "register" and pin in ("D", "SE"):
            kinds.add("data")
        else:
            raise LayoutError("%s feeds %s/%s (%s), which is no known endpoint"
                              % (buffer, inst, pin, layout.master(inst)))
    kind = [name for name in PRIORITY if name in kinds][0]
    if kind == "sram":
        return "sram_inputs", None, None, len(kinds) > 1
    if kind == "gate":
        return "gate_enables", None, None, len(kinds) > 1
    if kind == "port":
        return "output_ports", None, None, len(kinds) > 1

    source = launch(layout, buffer)
    if source is None:
        return kind + "_from_logic", None, None, len(kinds) > 1
    captures = [inst for inst, pin in ends]
    source_path = layout.clock_path(source)
    levels = 0
    distance = 0.0
    for capture in captures:
        capture_path = layout.clock_path(capture)
        common = [index for index, net in enumerate(capture_path) if net in source_path]
        if not common:
            raise LayoutError("%s: %s and %s share no clock net" % (buffer, source, capture))
        levels = max(levels, common[0])
        (x1, y1), (x2, y2) = layout.place(source), layout.place(capture)
        distance = max(distance, math.hypot(x2 - x1, y2 - y1))
    return (kind + ("_same_leaf" if levels == 0 else "_other_branch")), levels, distance, len(kinds) > 1


def main():
    parser = argparse.ArgumentParser(description="Count a layout's hold buffers by the kind of path they sit on.")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="DEF of a stage, in flow order; each stage counts the buffers new to it")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--sram-lef", default="fakeram7_64x256.lef")
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in VT_TAGS]
    lefs.append(os.path.join(args.platform, "lef", args.sram_lef))
    try:
        lef_pins = read_lef_pins(lefs)
        counts = collections.OrderedDict()
        levels = collections.Counter()
        distances = collections.defaultdict(list)
        known = set()
        mixed = 0
        for path in args.defs:
            layout = Layout(path, lef_pins)
            stage = os.path.splitext(os.path.basename(path))[0]
            counts[stage] = collections.Counter()
            dbu = 1000.0
            for name in sorted(layout.components):
                if not is_hold(name) or name in known:
                    continue
                known.add(name)
                group, level, distance, shared = classify(layout, name)
                mixed += shared
                counts[stage][group] += 1
                if level is not None:
                    levels[(group, level)] += 1
                    distances[group].append(distance / dbu)
    except (LayoutError, OSError) as error:
        print("FAIL  hold buffers: %s" % error)
        return 1

    stages = list(counts)
    print("%-40s %s %8s" % ("class", " ".join("%8s" % stage for stage in stages), "all"))
    for group, label in CLASSES:
        row = [counts[stage][group] for stage in stages]
        print("%-40s %s %8d" % (label, " ".join("%8d" % value for value in row), sum(row)))
    totals = [sum(counts[stage].values()) for stage in stages]
    print("%-40s %s %8d" % ("all", " ".join("%8d" % value for value in totals), sum(totals)))
    print()
    for group in ("scan_other_branch", "data_other_branch"):
        if distances[group]:
            parts = ", ".join("%d levels up: %d" % (level, count) for (name, level), count in sorted(levels.items())
                              if name == group)
            print("%s parts %s; launch to capture %.1f um mean, %.1f um most"
                  % (dict(CLASSES)[group], parts, sum(distances[group]) / len(distances[group]),
                     max(distances[group])))
    print("%d buffers feed endpoints of more than one kind and count as the first of sram, scan, data, gate, port"
          % mixed)
    print("pass  hold buffers: %d placed in %d classes" % (sum(totals), len(CLASSES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
