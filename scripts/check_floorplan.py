#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed design
# ============================================================================

import argparse
import glob
import os
import re
import sys

# Ports by edge. The left ports face the band between the bank rows, the
# bottom ports lie right of the lower bank row, and the right ports on the
# lower arm.
PORT_EDGES = [
    ("left", re.compile(r"^(s_axis_.*|core_clk|core_rst_n|scan_en|scan_in\[\d+\])$")),
    ("bottom", re.compile(r"^(m_axis_.*|scan_out\[\d+\])$")),
    ("right", re.compile(r"^ring_.*$")),
]

# Tolerance on the floorplan utilization, in points of percent. The outline
# is solved for the target and then snapped to the site and row grid, which
# moves it by under 0.2 points. The rest lets the netlist change by about 4%
# of its cell area after the outline is frozen, beyond which the outline
# must be derived again.
UTILIZATION_TOLERANCE = 2.0

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PINS_ON_RIGHT = {"MY", "R180"}
TOP_METAL = 7


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                # A braced value may go on over several lines.
                while value.startswith("{") and value.count("{") > value.count("}"):
                    value += " " + next(lines).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_spare_list(path):
    """Spares of the spare stage's list: name to (master, cluster, region, x, y)."""
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            name, master, cluster, region, x, y = fields
            spares[name] = (master, cluster, region, float(x), float(y))
    if not spares:
        raise ValueError("%s holds no spare" % path)
    return spares


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del masters[name]["pins"][pin]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units

    points = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    design["die"] = [(float(x) / units, float(y) / units)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        entry = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        if place:
            entry.update(status=place.group(1), x=float(place.group(2)) / units,
                         y=float(place.group(3)) / units, orient=place.group(4))
        components[name] = entry
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[match.group(1)] = {
            "net": match.group(2),
            "special": "+ SPECIAL" in statement,
            "layers": set(re.findall(r"LAYER\s+(\w+)", statement)),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    design["pins"] = pins

    design["blockages"] = [
        tuple(float(value) / units for value in rect)
        for rect in re.findall(r"PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               section(text, "BLOCKAGES"))]

    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    design["nets"] = nets

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "SPECIALNETS")))
    return design


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    return chains


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(die):
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    if len(xs) != 3 or len(ys) != 3:
        return None
    return {"left": xs[0], "upper_right": xs[1], "right": xs[2],
            "bottom": ys[0], "lower_top": ys[1], "top": ys[2]}


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if DEF_ORIENTS.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def contains(outer, inner, slack=1e-3):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def uncovered_area(region, rects):
    pieces = [region]
    for rect in rects:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if rect[2] <= x1 or rect[0] >= x2 or rect[3] <= y1 or rect[1] >= y2:
                remaining.append((x1, y1, x2, y2))
                continue
            if rect[0] > x1:
                remaining.append((x1, y1, rect[0], y2))
            if rect[2] < x2:
                remaining.append((rect[2], y1, x2, y2))
            low, high = max(x1, rect[0]), min(x2, rect[2])
            if rect[1] > y1:
                remaining.append((low, y1, high, rect[1]))
            if rect[3] < y2:
                remaining.append((low, rect[3], high, y2))
        pieces = remaining
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in pieces)


def bank_index(name):
    match = re.search(r"bank[^0-9]*([0-9]+)", name)
    return int(match.group(1)) if match else None


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.master_of = {name: entry["master"] for name, entry in design["components"].items()}
        self.nets = design["nets"]
        self.net_of = {}
        for net, terminals in self.nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.masters.get(self.master_of.get(instance), {"pins": {}})["pins"].get(pin)

    def is_flop(self, instance):
        return re.match(r"^(SDF|DFF)", self.master_of.get(instance, "")) is not None

    def is_gate(self, instance):
        return self.master_of.get(instance, "").startswith("ICG")

    def signal_pins(self, instance, direction):
        pins = self.masters.get(self.master_of.get(instance), {"pins": {}})["pins"]
        return [pin for pin, pin_direction in pins.items() if pin_direction == direction]

    def is_repeater(self, instance):
        return (not self.is_flop(instance) and not self.is_gate(instance)
                and len(self.signal_pins(instance, "INPUT")) == 1
                and len(self.signal_pins(instance, "OUTPUT")) == 1)

    def port_net(self, port):
        for net, terminals in self.nets.items():
            if ("PIN", port) in terminals:
                return net
        return None

    def reach(self, net, through_gates=False):
        # Loads reached from a net through buffers and inverters, and through
        # clock gates when asked.
        loads = set()
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN" or self.direction(instance, pin) != "INPUT":
                    if instance == "PIN":
                        loads.add((instance, pin))
                    continue
                if through_gates and self.is_gate(instance) and pin == "CLK":
                    queue.append(self.net_of.get((instance, "GCLK")))
                elif self.is_repeater(instance):
                    queue.append(self.net_of.get((instance, self.signal_pins(instance, "OUTPUT")[0])))
                else:
                    loads.add((instance, pin))
        return loads

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, figure=""):
        if problems:
            self.failures += 1
            print("FAIL  %-14s %s" % (name, figure))
            for problem in problems[:12]:
                print("      %s" % problem)
            if len(problems) > 12:
                print("      and %d more" % (len(problems) - 12))
        else:
            print("pass  %-14s %s" % (name, figure))


def check_layers(settings, design, report):
    problems = []
    for key in ("min_routing_layer", "max_routing_layer", "top_supply_layer"):
        value = settings.get(key)
        match = re.match(r"^M(\d+)$", value or "")
        if not match or not 1 <= int(match.group(1)) <= TOP_METAL:
            problems.append("setting %s is %s, outside M1 to M%d" % (key, value, TOP_METAL))
    for layer in sorted(design["special_layers"]):
        match = re.match(r"^M(\d+)$", layer)
        if not match or int(match.group(1)) > TOP_METAL:
            problems.append("supply wiring on %s" % layer)
    for name, pin in sorted(design["pins"].items()):
        for layer in pin["layers"]:
            match = re.match(r"^M(\d+)$", layer)
            if not match or int(match.group(1)) > TOP_METAL:
                problems.append("port %s on %s" % (name, layer))
    report.item("layers", problems, "M1 to M%d" % TOP_METAL)


def check_utilization(settings, design, floorplan, masters, edges, keepouts, report, spares=None):
    margin = float(settings["core_margin"])
    core_area = ((edges["right"] - edges["left"] - 2 * margin) * (edges["top"] - edges["bottom"] - 2 * margin)
                 - (edges["right"] - edges["upper_right"]) * (edges["top"] - edges["lower_top"]))
    free_area = core_area - sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in keepouts)
    tap = settings["tap_master"]

    def cell_area(components):
        area = 0.0
        for component in components.values():
            master = component["master"]
            if master == settings["sram_master"] or master == tap or master not in masters:
                continue
            width, height = masters[master]["size"]
            area += width * height
        return area

    # The floorplan figure is read before the spares exist. They are in the
    # placed figure and given on their own.
    target = 100.0 * float(settings["free_utilization"])
    at_floorplan = 100.0 * cell_area(floorplan["components"]) / free_area
    placed = 100.0 * cell_area(design["components"]) / free_area
    spare_components = {name: entry for name, entry in design["components"].items() if plain(name) in (spares or {})}
    spare_area = cell_area(spare_components)
    problems = []
    if abs(at_floorplan - target) > UTILIZATION_TOLERANCE:
        problems.append("floorplan utilization %.1f%% is not within %.1f points of %.0f%%"
                        % (at_floorplan, UTILIZATION_TOLERANCE, target))
    report.item("utilization", problems, "%.1f%% at the floorplan, %.1f%% placed, free area %.0f um2, "
                "%d spares of %.1f um2 (%.2f%%)" % (at_floorplan, placed, free_area, len(spare_components),
                                                    spare_area, 100.0 * spare_area / free_area))


def check_keepouts(settings, design, masters, srams, report):
    halo = float(settings["sram_halo"])
    channel = float(settings["pin_channel"])
    problems = []
    for name, component in sorted(srams.items()):
        x1, y1, x2, y2 = component_box(component, masters)
        orient = DEF_ORIENTS.get(component["orient"], component["orient"])
        left = channel if orient not in PINS_ON_RIGHT else halo
        right = channel if orient in PINS_ON_RIGHT else halo
        region = (x1 - left, y1 - halo, x2 + right, y2 + halo)
        missing = uncovered_area(region, design["blockages"])
        if missing > 0.01:
            problems.append("%s: %.1f um2 of its halo and channel is not blocked" % (plain(name), missing))
    report.item("keep-outs", problems, "%.1f um halo, %.1f um pin channel" % (halo, channel))


def check_macros(settings, masters, srams, edges, report):
    halo = float(settings["sram_halo"])
    channel = float(settings["pin_channel"])
    count = int(settings["sram_count"])
    upper_orients = settings["upper_row_orients"].split()
    lower_orients = settings["lower_row_orients"].split()
    problems = []

    banks = {}
    for name, component in srams.items():
        index = bank_index(name)
        if index is None or index in banks:
            problems.append("%s has no bank index of its own" % plain(name))
            continue
        banks[index] = component
    if sorted(banks) != list(range(count)):
        problems.append("banks found: %s, expected 0 to %d" % (sorted(banks), count - 1))
        report.item("macros", problems)
        return

    width = masters[settings["sram_master"]]["size"][0]
    pair = 2 * halo + 2 * width + channel
    single = halo + width + channel
    upper_arm = edges["upper_right"] - edges["left"] - 2 * float(settings["core_margin"])
    expected_upper = count // 2
    if (expected_upper // 2) * pair + (expected_upper % 2) * single > upper_arm + 1e-6:
        expected_upper -= 1

    upper = sorted((index for index, bank in banks.items() if bank["y"] > edges["lower_top"]),
                   key=lambda index: banks[index]["x"])
    lower = sorted((index for index, bank in banks.items() if bank["y"] <= edges["lower_top"]),
                   key=lambda index: banks[index]["x"])
    if upper != list(range(expected_upper)):
        problems.append("upper row holds banks %s from left to right, expected %s"
                        % (upper, list(range(expected_upper))))
    if lower != list(range(expected_upper, count)):
        problems.append("lower row holds banks %s from left to right, expected %s"
                        % (lower, list(range(expected_upper, count))))

    def planned(row, orients, single_side):
        plan = {}
        members = list(row)
        if len(members) % 2:
            lone = members.pop(0 if single_side == "left" else -1)
            plan[lone] = orients[1]
        for position, index in enumerate(members):
            plan[index] = orients[position % 2]
        return plan

    plan = planned(upper, upper_orients, "right")
    plan.update(planned(lower, lower_orients, "left"))
    for index in sorted(banks):
        orient = DEF_ORIENTS.get(banks[index]["orient"], banks[index]["orient"])
        if orient != plan.get(index):
            problems.append("bank %d is %s, planned %s" % (index, orient, plan.get(index)))
    report.item("macros", problems, "%d banks above the bend, %d below" % (len(upper), len(lower)))


def check_pins(design, masters, srams, edges, report):
    lower_boxes = [component_box(bank, masters) for bank in srams.values() if bank["y"] <= edges["lower_top"]]
    upper_boxes = [component_box(bank, masters) for bank in srams.values() if bank["y"] > edges["lower_top"]]
    lower_right = max(box[2] for box in lower_boxes)
    lower_bank_top = max(box[3] for box in lower_boxes)
    upper_bank_bottom = min(box[1] for box in upper_boxes)
    near = 1.0
    problems = []
    placed = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["x"] is None:
            problems.append("port %s is not placed" % name)
            continue
        x, y = pin["x"], pin["y"]
        if abs(y - edges["top"]) < near or (abs(x - edges["upper_right"]) < near and y > edges["lower_top"]) \
                or (abs(y - edges["lower_top"]) < near and x > edges["upper_right"]):
            problems.append("port %s lies on the notch or the upper arm's top edge" % name)
            continue
        edge = [edge for edge, pattern in PORT_EDGES if pattern.match(name)]
        if not edge:
            problems.append("port %s belongs to no interface" % name)
            continue
        edge = edge[0]
        if edge == "left":
            right_place = abs(x - edges["left"]) < near and lower_bank_top < y < upper_bank_bottom
        elif edge == "bottom":
            right_place = abs(y - edges["bottom"]) < near and x > lower_right
        else:
            right_place = abs(x - edges["right"]) < near and edges["bottom"] < y < edges["lower_top"]
        if not right_place:
            problems.append("port %s at (%.2f, %.2f) is off its place on the %s edge" % (name, x, y, edge))
        placed[name] = (edge, x, y)

    buses = {}
    for name, (edge, x, y) in placed.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), x if edge == "bottom" else y))
    for bus, bits in sorted(buses.items()):
        places = [place for index, place in sorted(bits)]
        steps = [later - earlier for earlier, later in zip(places, places[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            problems.append("bits of %s are out of order along their edge" % bus)
    report.item("pins", problems, "%d ports, %d buses" % (len(placed), len(buses)))


def spare_flop_problems(netlist, name):
    """Why a listed flop is not an unused spare: CLK, D, SI and SE must be on
    a tie-low cell, and QN open."""
    problems = []
    for pin in ("CLK", "D", "SI", "SE"):
        source = netlist.driver(netlist.net_of.get((name, pin)))
        if source is None or not netlist.master_of.get(source[0], "").startswith("TIELO"):
            problems.append("spare %s/%s is not on a tie-low cell" % (plain(name), pin))
    for pin in netlist.signal_pins(name, "OUTPUT"):
        if (name, pin) in netlist.net_of:
            problems.append("spare %s/%s drives %s" % (plain(name), pin, netlist.net_of[(name, pin)]))
    return problems


def check_chains(settings, design, masters, chains, report, spares):
    netlist = Netlist(design, masters)
    count = int(settings["scan_chain_count"])
    core_chains = int(settings["scan_core_chains"])
    clocks = settings["scan_clock_ports"].split()
    async_ports = set(settings["scan_async_ports"].split())
    depth = int(settings["scan_cone_depth"])
    problems = []

    domain = {}
    for clock in clocks:
        for instance, pin in netlist.reach(netlist.port_net(clock), through_gates=True):
            if instance != "PIN" and netlist.is_flop(instance) and pin == "CLK":
                if domain.get(instance, clock) != clock:
                    problems.append("%s is on both clocks" % plain(instance))
                domain[instance] = clock
    flops = [name for name in design["components"] if netlist.is_flop(name)]

    # Listed spare flops stay off every clock and chain while unused, and
    # are held to that in place of the rules below.
    by_plain_all = {plain(name): name for name in design["components"]}
    spare_flops = set()
    for spare, entry in sorted(spares.items()):
        name = by_plain_all.get(spare)
        if name is None:
            problems.append("spare %s is listed but not in the design" % spare)
        elif design["components"][name]["master"] != entry[0]:
            problems.append("spare %s is %s, listed as %s" % (spare, design["components"][name]["master"], entry[0]))
        elif netlist.is_flop(name):
            spare_flops.add(name)
            problems += spare_flop_problems(netlist, name)
            if name in domain:
                problems.append("spare %s is on %s" % (spare, domain[name]))

    for name in flops:
        if not design["components"][name]["master"].startswith("SDF"):
            problems.append("%s is no scan flop" % plain(name))
        if name not in domain and name not in spare_flops:
            problems.append("%s is on no clock port" % plain(name))

    def is_capture(name):
        nets = [netlist.net_of.get((name, "D"))]
        for _ in range(depth):
            following = []
            for net in nets:
                source = netlist.driver(net) if net else None
                if source is None:
                    continue
                instance, pin = source
                if instance == "PIN":
                    if pin in async_ports:
                        return True
                elif netlist.is_flop(instance):
                    if domain.get(instance) != domain.get(name):
                        return True
                elif not netlist.is_gate(instance) and instance in netlist.master_of:
                    following += [netlist.net_of.get((instance, input_pin))
                                  for input_pin in netlist.signal_pins(instance, "INPUT")]
            nets = following
        return False

    if sorted(chains) != list(range(count)):
        problems.append("chains %s, expected 0 to %d" % (sorted(chains), count - 1))
    by_plain = {plain(name): name for name in flops}
    listed = set()
    scan_enable = netlist.reach(netlist.port_net("scan_en"))
    for chain in sorted(chains):
        members = sorted(chains[chain])
        expected_clock = clocks[0] if chain < core_chains else clocks[-1]
        if [position for position, clock, instance in members] != list(range(len(members))):
            problems.append("chain %d has gaps in its positions" % chain)
        previous = netlist.port_net("scan_in[%d]" % chain)
        for position, clock, instance in members:
            name = by_plain.get(instance)
            if name is None:
                problems.append("chain %d position %d: %s is no flop of the design" % (chain, position, instance))
                previous = None
                continue
            listed.add(name)
            if name in spare_flops:
                problems.append("chain %d position %d: spare %s is on a chain" % (chain, position, instance))
            if clock != expected_clock or domain.get(name) != expected_clock:
                problems.append("chain %d position %d: %s is on %s, the chain on %s"
                                % (chain, position, instance, domain.get(name), expected_clock))
            if previous is None or (name, "SI") not in netlist.reach(previous):
                problems.append("chain %d position %d: %s does not follow the one before" % (chain, position, instance))
            if (name, "SE") not in scan_enable:
                problems.append("%s has no scan enable" % instance)
            previous = netlist.net_of.get((name, "QN"))
        if previous is None or ("PIN", "scan_out[%d]" % chain) not in netlist.reach(previous):
            problems.append("chain %d does not end on scan_out[%d]" % (chain, chain))
        if members:
            last = by_plain.get(members[-1][2])
            if last is not None and is_capture(last):
                problems.append("chain %d ends on %s, fed from another clock or an asynchronous port"
                                % (chain, members[-1][2]))
    for name in flops:
        if name not in listed and name not in spare_flops:
            problems.append("%s is on no chain" % plain(name))

    core_lengths = [len(chains.get(chain, [])) for chain in range(core_chains)]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append("chains on %s are unbalanced: %s" % (clocks[0], core_lengths))
    lengths = ", ".join(str(len(chains.get(chain, []))) for chain in range(count))
    report.item("chains", problems, "%d chains of %s flops, %d listed spare flops on no clock and no chain"
                % (len(chains), lengths, len(spare_flops)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="design at the floorplan, for its cell area")
    parser.add_argument("--chains", required=True, help="chain list of the scan stage")
    parser.add_argument("--settings", required=True, help="layout settings")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--spares", help="list of the spare stage; without it no flop may be off the chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    spares = read_spare_list(arguments.spares) if arguments.spares else {}
    lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs.append(os.path.join(arguments.platform, "lef", settings["sram_master"] + ".lef"))
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    floorplan = read_def(arguments.floorplan_def)
    chains = read_chains(arguments.chains)
    report = Report()

    edges = outline(design["die"])
    if edges is None:
        report.item("outline", ["die is not an L with one notch: %s" % design["die"]])
        return 1
    srams = {name: component for name, component in design["components"].items()
             if component["master"] == settings["sram_master"]}
    sram_boxes = [component_box(component, masters) for component in srams.values()]
    keepouts = [rect for rect in design["blockages"] if any(contains(rect, box) for box in sram_boxes)]

    check_layers(settings, design, report)
    check_utilization(settings, design, floorplan, masters, edges, keepouts, report, spares)
    check_keepouts(settings, design, masters, srams, report)
    check_macros(settings, masters, srams, edges, report)
    check_pins(design, masters, srams, edges, report)
    check_chains(settings, design, masters, chains, report, spares)

    if report.failures:
        print("check_floorplan: %d of the targets failed" % report.failures)
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
