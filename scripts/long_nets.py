#!/usr/bin/env python3
# ============================================================================
# long_nets.py
# SRAM read nets and long nets, by routed layer
# ============================================================================

import argparse
import fnmatch
import re
import sys

from def_cells import LayoutError, read_components, unescape

ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT")
INTEGER = re.compile(r"^-?\d+$")


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.connections = []
        self.use = "SIGNAL"
        self.lengths = dict.fromkeys(ROUTING_LAYERS, 0)
        self.vias = 0
        self.wired = False

    def length(self, layers=ROUTING_LAYERS):
        return sum(self.lengths[layer] for layer in layers)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Tokens:
    """Tokens of one statement with the line each came from."""

    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise LayoutError("%s: statement ends early" % self.path)
        token, line = self.items[self.index]
        if expected is not None and token != expected:
            self.fail("'%s' where '%s' was expected" % (token, expected))
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not INTEGER.match(token):
            self.fail("'%s' where a number was expected" % token, back=1)
        return int(token)

    def fail(self, message, back=0):
        position = min(self.index - back, len(self.items) - 1)
        raise LayoutError("%s line %d: cannot read %s" % (self.path, self.items[position][1], message))


def read_point(tokens, last):
    """One ( x y [extension] ) point, with * taking the last point's value."""
    tokens.take("(")
    values = []
    for axis in range(2):
        token = tokens.take()
        if token == "*":
            if last is None:
                tokens.fail("'*' in the first point of a path", back=1)
            values.append(last[axis])
        elif INTEGER.match(token):
            values.append(int(token))
        else:
            tokens.fail("'%s' in a point" % token, back=1)
    if tokens.peek() != ")":
        tokens.number()
    tokens.take(")")
    return tuple(values)


def read_path(tokens, net):
    """One routed path: a layer, its points, vias and patches, up to the next
    NEW, + or ;. Lengths add up between successive points on the layer."""
    layer = tokens.take()
    if layer not in ROUTING_LAYERS:
        tokens.fail("routing layer '%s' of net %s" % (layer, net.name), back=1)
    if tokens.peek() == "TAPER":
        tokens.take()
    elif tokens.peek() == "TAPERRULE":
        tokens.take()
        tokens.take()
    if tokens.peek() == "STYLE":
        tokens.take()
        tokens.number()
    last = None
    after_via = False
    while tokens.peek() not in ("NEW", "+", ";", None):
        token = tokens.peek()
        if token == "MASK":
            tokens.take()
            tokens.number()
        elif token == "(":
            if after_via:
                tokens.fail("a point after a via inside one path of net %s" % net.name)
            point = read_point(tokens, last)
            if last is not None:
                dx = abs(point[0] - last[0])
                dy = abs(point[1] - last[1])
                if dx and dy:
                    tokens.fail("a diagonal segment of net %s" % net.name, back=1)
                net.lengths[layer] += dx + dy
            last = point
        elif token == "RECT":
            tokens.take()
            tokens.take("(")
            for _ in range(4):
                tokens.number()
            tokens.take(")")
        elif token == "VIRTUAL":
            tokens.take()
            last = read_point(tokens, last)
        elif last is not None and re.match(r"^[A-Za-z_][\w\-\.]*$", token):
            tokens.take()
            net.vias += 1
            after_via = True
            if tokens.peek() in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                tokens.take()
        else:
            tokens.fail("'%s' in the wiring of net %s" % (token, net.name))
    net.wired = True


def read_net(tokens):
    tokens.take("-")
    net = Net(unescape(tokens.take()), tokens.items[0][1])
    while tokens.peek() == "(":
        tokens.take()
        inst = unescape(tokens.take())
        pin = unescape(tokens.take())
        if tokens.peek() == "+":
            tokens.take()
            tokens.take("SYNTHESIZED")
        tokens.take(")")
        net.connections.append((inst, pin))
    while tokens.peek() == "+":
        tokens.take()
        key = tokens.take()
        if key == "USE":
            net.use = tokens.take()
        elif key in WIRE_KEYS:
            read_path(tokens, net)
            while tokens.peek() == "NEW":
                tokens.take()
                read_path(tokens, net)
        elif key in NET_KEYS:
            tokens.take()
        else:
            tokens.fail("'+ %s' of net %s" % (key, net.name), back=1)
    tokens.take(";")
    if tokens.peek() is not None:
        tokens.fail("'%s' after the end of net %s" % (tokens.peek(), net.name))
    return net


def read_nets(path):
    """Every net of the NETS section as {name: Net}, lengths in database
    units. Any token that the reader does not know stops it."""
    nets = {}
    declared = None
    units = None
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END NETS"):
                if items:
                    raise LayoutError("%s line %d: net without its ';'" % (path, number))
                break
            if not text:
                continue
            items.extend((token, number) for token in text.split())
            if text.endswith(";"):
                net = read_net(Tokens(path, items))
                if net.name in nets:
                    raise LayoutError("%s line %d: net %s twice" % (path, number, net.name))
                nets[net.name] = net
                items = []
        else:
            raise LayoutError("%s: no complete NETS section" % path)
    if units is None:
        raise LayoutError("%s: no UNITS DISTANCE MICRONS line ahead of NETS" % path)
    if declared != len(nets):
        raise LayoutError("%s: NETS declares %d, %d read" % (path, declared, len(nets)))
    for net in nets.values():
        for layer in ROUTING_LAYERS:
            net.lengths[layer] /= float(units)
    return nets


def read_lef_pins(path, macro):
    pins = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["PIN"]:
                pins.append(words[1])
            elif inside and words[:2] == ["END", macro]:
                break
    if not pins:
        raise LayoutError("%s: no pins of %s" % (path, macro))
    return pins


def read_slacks(path):
    """Worst setup slack in ps of every signal net, from net_slacks.tcl."""
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "slack_ps"]:
            raise LayoutError("%s: header %s, not net, driver, slack_ps" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise LayoutError("%s line %d: cannot read '%s'" % (path, number, line.strip()[:80]))
            name, driver, slack = fields
            try:
                value = float(slack)
            except ValueError:
                raise LayoutError("%s line %d: slack '%s' of %s" % (path, number, slack, name))
            slacks[unescape(name)] = (unescape(driver), value)
    return slacks


# ----------------------------------------------------------------------------
# Class of long nets
# ----------------------------------------------------------------------------

def layer_range(text):
    match = re.match(r"^(M\d)-(M\d)$", text)
    if not match or match.group(1) not in ROUTING_LAYERS or match.group(2) not in ROUTING_LAYERS:
        raise argparse.ArgumentTypeError("layer range such as M4-M7, not '%s'" % text)
    first = ROUTING_LAYERS.index(match.group(1))
    last = ROUTING_LAYERS.index(match.group(2))
    return ROUTING_LAYERS[first:last + 1], ROUTING_LAYERS[:first]


def select(nets, components, macro, pins, threshold):
    """The class: nets on the macros' read pins, then signal nets of at least
    threshold um. Every read pin of every macro must be on a net."""
    on_pin = {}
    for net in nets.values():
        for inst, pin in net.connections:
            on_pin[(inst, pin)] = net.name
    macros = sorted(name for name, entry in components.items() if entry[0] == macro)
    if not macros:
        raise LayoutError("no instance of %s" % macro)
    chosen = {}
    missing = []
    for inst in macros:
        for pin in pins:
            name = on_pin.get((inst, pin))
            if name is None:
                missing.append("%s/%s" % (inst, pin))
            else:
                chosen[name] = "read"
    if missing:
        raise LayoutError("missing net: %d read pins are on no net, first %s" % (len(missing), missing[0]))
    for net in nets.values():
        if net.name not in chosen and net.use == "SIGNAL" and net.length() >= threshold:
            chosen[net.name] = "long"
    for name in chosen:
        if not nets[name].wired:
            raise LayoutError("net %s of the class has no wiring" % name)
    return chosen, macros


def class_settings(args):
    """Fills the options not given from the layout settings, or else with
    the defaults of the options."""
    values = {}
    if args.settings:
        with open(args.settings) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
        missing = [key for key in ("sram_master", "long_net_pins", "long_net_layers") if key not in values]
        if missing:
            raise LayoutError("%s sets no %s" % (args.settings, ", ".join(missing)))
    if args.macro is None:
        args.macro = values.get("sram_master", "fakeram7_64x256")
    if args.pins is None:
        args.pins = values.get("long_net_pins", "rd_out*")
    if args.layers is None:
        args.layers = layer_range(values.get("long_net_layers", "M4-M7"))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List a routed layout's SRAM read nets and long nets, "
                                     "their length on each layer and their setup slack.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--slacks", required=True, help="net slacks of the same stage (net_slacks.tcl)")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM")
    parser.add_argument("--settings", help="layout settings, whose sram_master, long_net_pins and long_net_layers "
                        "set the read nets and their range")
    parser.add_argument("--macro", help="SRAM master; fakeram7_64x256 without settings")
    parser.add_argument("--pins", help="read pins of the macro, as a pattern; rd_out* without settings")
    parser.add_argument("--length", type=float, default=60.0, help="routed length in um from which a net is long")
    parser.add_argument("--layers", type=layer_range, help="layer range of the class, M4-M7 without settings; "
                        "wire below it counts as low")
    parser.add_argument("--max-low", type=float, help="um below the range that no read net may pass")
    parser.add_argument("--out", help="TSV of every net of the class")
    parser.add_argument("--top", type=int, default=10, help="nets listed, by their wire below the range")
    args = parser.parse_args()
    try:
        class_settings(args)
    except (LayoutError, OSError) as error:
        print("FAIL  long nets: %s" % error)
        return 1
    upper, lower = args.layers

    try:
        components = read_components(args.def_file)
        nets = read_nets(args.def_file)
        pins = [pin for pin in read_lef_pins(args.macro_lef, args.macro) if fnmatch.fnmatchcase(pin, args.pins)]
        if not pins:
            raise LayoutError("no pin of %s matches %s" % (args.macro, args.pins))
        slacks = read_slacks(args.slacks)
        for name in slacks:
            if name not in nets:
                raise LayoutError("missing net: %s of the slack file is not in %s" % (name, args.def_file))
        chosen, macros = select(nets, components, args.macro, pins, args.length)
        for name in chosen:
            if name not in slacks:
                raise LayoutError("missing net: %s of the class has no slack in %s" % (name, args.slacks))
    except (LayoutError, OSError) as error:
        print("FAIL  long nets: %s" % error)
        return 1

    rows = []
    for name, kind in chosen.items():
        net = nets[name]
        driver, slack = slacks[name]
        rows.append((net.length(lower), kind, name, driver, net, slack))
    rows.sort(key=lambda row: (-row[0], row[2]))

    if args.out:
        with open(args.out, "w") as handle:
            layers = [layer for layer in ROUTING_LAYERS if layer in lower + upper]
            handle.write("\t".join(["net", "class", "driver", "length_um", "low_um"] + layers +
                                   ["vias", "slack_ps"]) + "\n")
            for low, kind, name, driver, net, slack in rows:
                handle.write("\t".join([name, kind, driver, "%.2f" % net.length(), "%.2f" % low] +
                                       ["%.2f" % net.lengths[layer] for layer in layers] +
                                       [str(net.vias), "%.2f" % slack]) + "\n")

    print("%d %s instances, %d read pins each; long from %.0f um; range %s-%s, low %s"
          % (len(macros), args.macro, len(pins), args.length, upper[0], upper[-1], "+".join(lower)))
    print("%-6s %6s %10s %9s %9s %9s %10s" % ("class", "nets", "length um", "low um", "longest", "most low",
                                              "worst ps"))
    for kind in ("read", "long"):
        group = [row for row in rows if row[1] == kind]
        if not group:
            print("%-6s %6d" % (kind, 0))
            continue
        print("%-6s %6d %10.1f %9.1f %9.1f %9.1f %10.2f"
              % (kind, len(group), sum(row[4].length() for row in group), sum(row[0] for row in group),
                 max(row[4].length() for row in group), max(row[0] for row in group),
                 min(row[5] for row in group)))
    shares = []
    total = sum(row[4].length() for row in rows)
    for layer in lower + upper:
        part = sum(row[4].lengths[layer] for row in rows)
        shares.append("%s %.1f%%" % (layer, 100.0 * part / total if total else 0.0))
    print("share by layer: " + ", ".join(shares))
    print()
    print("%-6s %8s %8s %9s  %s" % ("class", "length", "low", "slack ps", "net (driver)"))
    for low, kind, name, driver, net, slack in rows[:args.top]:
        print("%-6s %8.1f %8.1f %9.2f  %s (%s)" % (kind, net.length(), low, slack, name, driver))

    if args.max_low is None:
        return 0
    reads = [row for row in rows if row[1] == "read"]
    over = [row for row in reads if row[0] > args.max_low]
    if over:
        print("FAIL  long nets: %d of %d read nets have more than %.1f um below %s, most %.1f um on %s"
              % (len(over), len(reads), args.max_low, upper[0], over[0][0], over[0][2]))
        return 1
    print("pass  long nets: %d read nets, none with more than %.1f um below %s (most %.1f um)"
          % (len(reads), args.max_low, upper[0], reads[0][0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
