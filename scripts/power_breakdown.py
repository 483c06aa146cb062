#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py    Sign-off power by unit and cell class
# =============================================================================
"""Sum the sign-off's power of each instance by unit and by cell class.

The instance table is the power check's power/instances.tsv. The final
netlist gives each cell's connections and the LEF files its pin directions.
A cell whose name starts with a unit's instance path belongs to that unit.
A cell that the layout added at the top (repair, hold and clock buffers,
copied clock gates) is given the unit of the cells that it drives, else of
the cell that drives it, else it is shared. Classes:

    SRAM             the bank macros at their typical model
    ungated flop     a register whose clock comes from a port through buffers
    gated flop       a register behind a clock gate
    clock gate       an integrated clock gate, copies included
    clock buffer     a buffer or inverter that drives a clock pin
    hold buffer      added by hold repair
    repair buffer    added by setup, slew and port repair
    scan enable      the scan enable tree
    spare            an unused spare cell of the spare stage, tie cells
                     included, counted in a unit of its own
    logic            every other cell with power
    physical         fill, tap and end cells, which must have none

A second table of the stripe window splits each sum into the stripes and the
rest of the run by energy: the rest's power is the whole run's energy less
the stripes' over the rest's time. A row that the script can't place (an
instance missing from the netlist, an unknown cell, a register whose clock
can't be traced, a physical cell with power, an unparsed line) stops it.

    power_breakdown.py --instances full/power/instances.tsv --netlist final.v \\
        --lef A.lef B.lef --report full/report.json \\
        --stripes stripes/power/instances.tsv \\
        --stripes-config signoff/rs_encoder_stripes.toml --out breakdown.tsv
"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

UNITS = re.compile(r"^\\?(u_[a-z_0-9]+|gen_bank\\?\[[0-9]+\\?\])[.]")
CLONE = re.compile(r"^clone_[0-9]+_(.*)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp5)")
SPARE = re.compile(r"^spare_c[0-9]+_")
CLASSES = ["SRAM", "ungated flop", "gated flop", "clock gate", "clock buffer", "hold buffer",
           "repair buffer", "scan enable", "spare", "logic", "physical"]
REPAIR_NAMES = ("rebuffer", "load_slew", "input", "output", "wire", "split", "max_length",
                "clkgate_enable")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z_0-9]+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    outputs = collections.defaultdict(set)
    masters = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters, outputs


def read_netlist(path, outputs):
    """Each instance's master, its input nets by pin and its output nets."""
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule",
                                                  "inout")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, rest = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in PIN.findall(rest + " "):
            nets = [clean(n) for n in expression.strip("{} ").split(",")] if expression.startswith("{") \
                else [clean(expression)]
            pins[pin] = [n for n in nets if n and not n.startswith("1'b")]
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return cells, drivers, sinks


def read_figure(path, name):
    try:
        value = json.load(open(path))["figures"][name]
        return float(value)
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no figure {name} ({error})")


def is_clock_pin(master, pin):
    return (pin == "CLK" and (master.startswith(("SDF", "DFF", "ICG")))) or \
        (pin == "clk" and master.startswith("fakeram"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stripes")
    parser.add_argument("--report", help="the whole run's report.json, for workload_ns")
    parser.add_argument("--stripes-config", help="the configuration that set the stripe window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.stripes and not (args.report and args.stripes_config):
        fail("--stripes needs --report and --stripes-config")

    masters, outputs = read_directions(args.lef)
    cells, drivers, sinks = read_netlist(args.netlist, outputs)

    # Clock pins, the cells that drive them and the cells that drive those
    clock_drivers = set()
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if is_clock_pin(master, pin):
                for net in nets:
                    if net in drivers:
                        clock_drivers.add(drivers[net][0])
    queue = list(clock_drivers)
    while queue:
        master, pins = cells[queue.pop()]
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                driver = drivers.get(net, (None,))[0]
                if driver and driver not in clock_drivers \
                        and not cells[driver][0].startswith(("SDF", "DFF", "fakeram", "ICG")):
                    clock_drivers.add(driver)
                    queue.append(driver)

    def trace_clock(name):
        """'gated', or the clock port, for a register's clock pin."""
        master, pins = cells[name]
        net = pins.get("CLK", pins.get("clk", [None]))[0]
        for _ in range(64):
            if net is None:
                break
            if net not in drivers:
                return net if net in ("core_clk", "ring_clk") else None
            driver = drivers[net][0]
            driver_master, driver_pins = cells[driver]
            if driver_master.startswith("ICG"):
                return "gated"
            inputs = [n for p, ns in driver_pins.items() if p not in outputs.get(driver_master, ())
                      for n in ns]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    # Units of the named cells, then of the copied clock gates by their names
    units = {}
    for name in cells:
        match = UNITS.match(name)
        units[name] = match.group(1).replace("\\", "") if match else "spares" if SPARE.match(name) else None
    unit_names = sorted({unit for unit in units.values() if unit}, key=len, reverse=True)
    for name in cells:
        match = CLONE.match(name)
        if match and not units[name]:
            flat = match.group(1)
            for unit in unit_names:
                if flat.startswith(re.sub(r"[\[\]]", "_", unit) + "_"):
                    units[name] = unit
                    break
            else:
                fail(f"{name}: copied clock gate of no known unit")

    def sink_units(name, seen):
        found = set()
        master, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()):
                continue
            for net in nets:
                for sink, _ in sinks.get(net, []):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if units.get(sink):
                        found.add(units[sink])
                    elif sink in cells:
                        found |= sink_units(sink, seen)
        return found

    def driver_units(name, seen):
        master, pins = cells[name]
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net in nets:
                driver = drivers.get(net, (None,))[0]
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                if units.get(driver):
                    return {units[driver]}
                found = driver_units(driver, seen)
                if found:
                    return found
        return set()

    sys.setrecursionlimit(100000)
    attributed = {}
    for name in cells:
        if units[name]:
            continue
        found = sink_units(name, {name})
        if len(found) != 1:
            found = driver_units(name, {name}) if not found else found
        attributed[name] = found.pop() if len(found) == 1 else "shared"

    def classify(name, master):
        if master.startswith("fakeram"):
            return "SRAM"
        if PHYSICAL.match(master):
            return "physical"
        if master.startswith("ICG"):
            return "clock gate"
        if SPARE.match(name):
            return "spare"
        if master.startswith(("SDF", "DFF")):
            clock = trace_clock(name)
            if clock is None:
                fail(f"{name}: clock of the register can't be traced to a gate or a port")
            return "gated flop" if clock == "gated" else "ungated flop"
        if name in clock_drivers:
            return "clock buffer"
        if name.startswith("hold"):
            return "hold buffer"
        if name.startswith("scan_en_buffer"):
            return "scan enable"
        if name.startswith(REPAIR_NAMES):
            return "repair buffer"
        return "logic"

    def read_table(path):
        table = {}
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                     "total_w"]:
                fail(f"{path}: unexpected columns {reader.fieldnames}")
            for row in reader:
                try:
                    table[row["instance"]] = (row["cell"], float(row["total_w"]))
                except (TypeError, ValueError):
                    fail(f"{path}: unparsed row {row}")
        if not table:
            fail(f"{path}: no rows")
        return table

    def place(table, path):
        sums = collections.Counter()
        counts = collections.Counter()
        for name, (master, watts) in table.items():
            key = clean(name)
            if PHYSICAL.match(master) and key not in cells:
                if watts != 0.0:
                    fail(f"{path}: physical cell {name} has {watts} W")
                group = ("physical", "physical")
            else:
                if key not in cells:
                    fail(f"{path}: {name} is not in the netlist")
                if cells[key][0] != master:
                    fail(f"{path}: {name} is {master} here and {cells[key][0]} in the netlist")
                if master not in masters:
                    fail(f"{path}: {name} has a cell {master} that no LEF holds")
                kind = classify(key, master)
                if kind == "physical" and watts != 0.0:
                    fail(f"{path}: physical cell {name} has {watts} W")
                group = (units[key] or attributed[key], kind)
                if not units[key]:
                    added[(kind, group[0])] += 1
            sums[group] += watts
            counts[group] += 1
        return sums, counts

    added = collections.Counter()

    whole, counts = place(read_table(args.instances), args.instances)
    layout_added = dict(added)
    columns = ["whole_mw"]
    stripes = idle = None
    if args.stripes:
        stripes, _ = place(read_table(args.stripes), args.stripes)
        workload_ns = read_figure(args.report, "workload_ns")
        try:
            power = tomllib.load(open(args.stripes_config, "rb"))["power"]
            window = float(power["to_ns"]) - float(power["from_ns"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            fail(f"{args.stripes_config}: no stripe window ({error})")
        rest = workload_ns - window
        if not 0.0 < window < workload_ns:
            fail(f"stripe window {window} ns does not fit the run of {workload_ns} ns")
        idle = {group: (whole[group] * workload_ns - stripes[group] * window) / rest
                for group in set(whole) | set(stripes)}
        columns += ["stripes_mw", "rest_mw"]

    with open(args.out, "w") as handle:
        handle.write("unit\tclass\tcells\t" + "\t".join(columns) + "\n")
        for group in sorted(set(whole) | set(stripes or {})):
            values = [whole[group]] + ([stripes[group], idle[group]] if stripes is not None else [])
            handle.write(f"{group[0]}\t{group[1]}\t{counts[group]}\t"
                         + "\t".join(f"{1e3 * v:.4f}" for v in values) + "\n")

    def summary(title, key):
        totals = collections.Counter()
        numbers = collections.Counter()
        for group, watts in whole.items():
            totals[key(group)] += watts
            numbers[key(group)] += counts[group]
        print(title)
        for name, watts in totals.most_common():
            parts = [f"{numbers[name]:7d}", f"{1e3 * watts:8.3f}"]
            if stripes is not None:
                parts.append(f"{1e3 * sum(v for g, v in stripes.items() if key(g) == name):8.3f}")
                parts.append(f"{1e3 * sum(v for g, v in idle.items() if key(g) == name):8.3f}")
            print(f"  {name:16s} " + " ".join(parts))

    print("columns: cells, whole run" + (", stripes, rest of the run" if stripes is not None else "") + ", mW")
    summary("by class", lambda group: group[1])
    summary("by unit", lambda group: group[0])
    print(f"cells outside every unit: {sum(layout_added.values())}, given a unit as below")
    for kind in CLASSES:
        row = {unit: number for (k, unit), number in layout_added.items() if k == kind}
        if row:
            print(f"  {kind:16s} {sum(row.values()):6d}  "
                  + ", ".join(f"{unit} {number}" for unit, number in sorted(row.items(), key=lambda x: -x[1])))
    total = sum(whole.values())
    print(f"total {1e3 * total:.3f} mW over {sum(counts.values())} instances")


if __name__ == "__main__":
    main()
