#!/usr/bin/env python3
# ============================================================================
# check_bank_latency.py
# Register stages from bank read to bank write
# ============================================================================

import argparse
import glob
import os
import re
import sys

from check_floorplan import read_lef

LIMIT_CYCLES = 7
SRAM_MASTER = "fakeram7_64x256"
READ_PIN = "rd_out"
WRITE_PIN = "wd_in"
FLOP = re.compile(r"^(SDF|DFF)")
FLOP_DATA_PINS = {"D"}
CLOCK_GATE = re.compile(r"^ICG")
SUPPLY_PINS = {"VDD", "VSS"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: cannot read '%s'" % (line, text[position:position + 40].split("\n")[0]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError("expected '%s' but found '%s' near token %d" % (expected, value, self.index))
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass


def read_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def read_bits(reader, vectors):
    """One connection as a list of bits, most significant first."""
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_bits(reader, vectors)
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    value = reader.take()
    if re.match(r"^\d+'", value):
        width = int(value.split("'")[0])
        return ["constant"] * width
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        reader.take("]")
        return ["%s[%d]" % (value, high)]
    if value in vectors:
        high, low = vectors[value]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
    return [value]


def read_netlist(path, top):
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))

    while reader.peek() is not None:
        if reader.take() == "module" and reader.peek() == top:
            break
    else:
        raise NetlistError("module %s not found" % top)
    reader.take(top)
    reader.skip_statement()

    vectors = {}
    instances = {}
    assigns = []
    while True:
        word = reader.peek()
        if word is None:
            raise NetlistError("module %s has no endmodule" % top)
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            if reader.peek() == "[":
                high, low = read_range(reader)
                while True:
                    vectors[reader.take()] = (high, low)
                    if reader.take() == ";":
                        break
            else:
                reader.skip_statement()
            continue
        if word == "assign":
            reader.take()
            left = read_bits(reader, vectors)
            reader.take("=")
            right = read_bits(reader, vectors)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d" % (len(left), len(right)))
            assigns += list(zip(left, right))
            continue

        master = reader.take()
        name = reader.take()
        if name == "#":
            raise NetlistError("parameters on instance of %s are not read" % master)
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            bits = read_bits(reader, vectors) if reader.peek() != ")" else []
            reader.take(")")
            pins[pin] = bits
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        instances[name] = (master, pins)
    return instances, assigns


# ----------------------------------------------------------------------------
# Graph of register stages
# ----------------------------------------------------------------------------

def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    if pin in pins:
        return pins[pin]
    bit_zero = pin + "[0]"
    return pins.get(bit_zero)


def net_root(assigns):
    """Function that gives each net the one name that the netlist's assign
    statements join it to."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        if right != "constant" and root(left) != root(right):
            alias[root(left)] = root(right)
    return root


def build_graph(instances, assigns, masters):
    """Loads of each net, as (instance, pin, bit) with the bit counted from 0."""
    root = net_root(assigns)
    loads = {}
    outputs = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            raise NetlistError("instance %s of %s has no LEF view" % (name, master))
        for pin, bits in pins.items():
            direction = pin_direction(masters, master, pin)
            if direction is None and pin in SUPPLY_PINS:
                continue
            if direction is None:
                raise NetlistError("%s has no pin %s (instance %s)" % (master, pin, name))
            width = len(bits)
            for position, net in enumerate(bits):
                if net == "constant":
                    continue
                net = root(net)
                bit = width - 1 - position
                if direction == "INPUT":
                    loads.setdefault(net, []).append((name, pin, bit))
                elif direction == "OUTPUT":
                    outputs.setdefault(name, []).append((pin, bit, net))
    return loads, outputs


def stage_edges(instances, loads, outputs):
    """For each source (each bank's read pins as read:BANK, then every flop)
    the flops and bank write pins (write:BANK) that its output reaches
    through combinational cells."""
    memo = {}

    def reach(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for instance, pin, bit in loads.get(net, []):
            master = instances[instance][0]
            if master == SRAM_MASTER:
                if pin == WRITE_PIN:
                    found.add("write:" + instance)
            elif FLOP.match(master):
                if pin in FLOP_DATA_PINS:
                    found.add(instance)
            elif CLOCK_GATE.match(master):
                continue
            else:
                for _, _, output_net in outputs.get(instance, []):
                    found |= reach(output_net)
        memo[net] = frozenset(found)
        return memo[net]

    edges = {}
    for name, (master, pins) in instances.items():
        if master == SRAM_MASTER:
            edges["read:" + name] = set()
            for pin, bit, net in outputs.get(name, []):
                if pin == READ_PIN:
                    edges["read:" + name] |= reach(net)
    frontier = [node for children in edges.values() for node in children]
    while frontier:
        node = frontier.pop()
        if node in edges or node.startswith("write:"):
            continue
        edges[node] = set()
        for pin, bit, net in outputs.get(node, []):
            edges[node] |= reach(net)
        frontier += [child for child in edges[node] if child not in edges]
    return edges


def reached(edges, start):
    seen = set()
    queue = [start]
    while queue:
        node = queue.pop()
        for child in edges.get(node, ()):
            if child not in seen:
                seen.add(child)
                queue.append(child)
    return seen


def merged(edges):
    """One read source and one write sink for all banks."""
    def rename(node):
        return "write" if node.startswith("write:") else node

    joined = {"read": set()}
    for node, children in edges.items():
        key = "read" if node.startswith("read:") else node
        joined.setdefault(key, set()).update(rename(child) for child in children)
    return joined


def strongly_connected(edges):
    index = {}
    low = {}
    stack = []
    on_stack = set()
    components = []
    counter = [0]

    for start in edges:
        if start in index:
            continue
        work = [(start, iter(edges.get(start, ())))]
        index[start] = low[start] = counter[0]
        counter[0] += 1
        stack.append(start)
        on_stack.add(start)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter[0]
                    counter[0] += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def register_paths(edges):
    """Fewest and most flops on a path from the read pins to the write pins,
    each with one example path. A flop that feeds itself (enable or
    accumulation) is one stage, and a loop through several flops counts each
    of its flops once."""
    components = strongly_connected(edges)
    component_of = {}
    for number, members in enumerate(components):
        for member in members:
            component_of[member] = number
    weight = [sum(1 for member in members if member not in ("read", "write")) for members in components]
    successors = [set() for _ in components]
    for node, children in edges.items():
        for child in children:
            if component_of[child] != component_of[node]:
                successors[component_of[node]].add(component_of[child])
    loops = [members for members in components if len(members) > 1]

    write = component_of.get("write")
    if write is None:
        return None, loops

    # Tarjan's order lists each component after those it reaches.
    results = {}
    for name, pick in (("shortest", min), ("longest", max)):
        length = [None] * len(components)
        following = [None] * len(components)
        length[write] = 0
        for number in range(len(components)):
            below = sorted((child for child in successors[number] if length[child] is not None),
                           key=lambda child: sorted(components[child])[0])
            if number == write or not below:
                continue
            following[number] = pick(below, key=lambda child: length[child])
            length[number] = weight[number] + length[following[number]]
        number = component_of["read"]
        if length[number] is None:
            return None, loops
        path = []
        while number is not None:
            path.append(sorted(components[number])[0])
            number = following[number]
        results[name] = (length[component_of["read"]], path)
    return results, loops


def stage_name(node):
    return re.sub(r"(\\?\[\d+\\?\])+(\$_\w+)?$", "", node)


def main():
    parser = argparse.ArgumentParser(description="Count register stages from bank read to bank write.")
    parser.add_argument("--netlist", required=True, help="gate netlist of the layout")
    parser.add_argument("--top", default="rs_encoder")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs.append(os.path.join(arguments.platform, "lef", SRAM_MASTER + ".lef"))
    for lef in lefs:
        if not os.path.isfile(lef):
            print("FAIL  bank latency: no LEF %s" % lef)
            return 1
    masters = read_lef(lefs)

    try:
        instances, assigns = read_netlist(arguments.netlist, arguments.top)
        loads, outputs = build_graph(instances, assigns, masters)
    except OSError as error:
        print("FAIL  bank latency: cannot read %s (%s)" % (arguments.netlist, error.strerror))
        return 1
    except (NetlistError, ValueError) as error:
        print("FAIL  bank latency: %s: %s" % (arguments.netlist, error))
        return 1

    banks = sorted(name for name, (master, pins) in instances.items() if master == SRAM_MASTER)
    edges = stage_edges(instances, loads, outputs)
    print("banks %d, flops reached from %s %d" % (len(banks), READ_PIN, len(edges) - len(banks)))

    # Every bank's read data must reach some bank's write data, and every
    # bank must be written from some bank's read data.
    written = set()
    problems = []
    for bank in banks:
        sinks = {node for node in reached(edges, "read:" + bank) if node.startswith("write:")}
        if not sinks:
            problems.append("%s: %s reaches no %s" % (bank, READ_PIN, WRITE_PIN))
        written |= sinks
    problems += ["%s: %s is reached from no %s" % (bank, WRITE_PIN, READ_PIN)
                 for bank in banks if "write:" + bank not in written]

    results, loops = register_paths(merged(edges))
    for members in loops:
        print("loop of %d flops, such as %s" % (len(members), sorted(members)[0]))
    if not banks or results is None or problems:
        for problem in problems:
            print("  %s" % problem)
        print("FAIL  bank latency: no register path from %s to %s%s"
              % (READ_PIN, WRITE_PIN, " for every bank" if results else ""))
        return 1

    for name, (length, path) in sorted(results.items()):
        print("%s: %s" % (name, " -> ".join(stage_name(node) for node in path)))
    shortest, longest = results["shortest"][0], results["longest"][0]
    shortest_cycles = shortest + 1
    longest_cycles = longest + 1
    figure = "%d to %d flops, %d to %d cycles (limit %d)" % (shortest, longest, shortest_cycles,
                                                             longest_cycles, LIMIT_CYCLES)
    if longest_cycles > LIMIT_CYCLES:
        print("FAIL  bank latency: %s" % figure)
        return 1
    print("pass  bank latency: %s" % figure)
    return 0


if __name__ == "__main__":
    # The cone walk recurses once for each level of logic.
    sys.setrecursionlimit(20000)
    sys.exit(main())
