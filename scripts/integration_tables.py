#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Pin, budget and timing tables of the integration notes
# ============================================================================

import argparse
import re
import sys
import textwrap
import tomllib

from grade_sdc import clock, figures, ps


def nm(text):
    return round(float(text) * 1000)


def read_pins(path, design):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"{path} has no macro {design}")
    body = macro.group(1)
    width, height = (nm(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    outline = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]+);", body)
    if not outline:
        sys.exit(f"{path} has no overlap polygon")
    values = [nm(value) for value in outline.group(1).split()]
    xs = sorted(set(values[0::2]))
    ys = sorted(set(values[1::2]))
    if len(xs) != 3 or len(ys) != 3:
        sys.exit(f"{path}: the outline is not an L with one notch")
    notch_left, notch_bottom = xs[1], ys[1]

    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.MULTILINE | re.DOTALL):
        name, content = pin.groups()
        use = re.search(r"USE\s+(\S+)\s*;", content)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", content).group(1)
        layer = None
        for statement in content.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            if "RECT" in words:
                x1, y1, x2, y2 = (nm(value) for value in words[words.index("RECT") + 1:][:4])
                pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "direction": direction,
                             "layer": layer, "box": (x1, y1, x2, y2)})
    return width, height, notch_left, notch_bottom, pins


def edge_of(box, width, height, notch_left, notch_bottom):
    x1, y1, x2, y2 = box
    if x1 == 0:
        return "left", y1, y2
    if x2 == width:
        return "right", y1, y2
    if y1 == 0:
        return "bottom", x1, x2
    if y2 == height:
        return "top", x1, x2
    if x2 == notch_left and y1 >= notch_bottom:
        return "notch side", y1, y2
    if y2 == notch_bottom and x1 >= notch_left:
        return "notch floor", x1, x2
    return "inside", min(x1, y1), max(x2, y2)


def bus_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(width, height, notch_left, notch_bottom, pins, mirrored):
    """Rows of (edge, layer, port, direction, count, low, high), with
    positions in um along the edge, counted from the instance's lower left."""
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, low, high = edge_of(pin["box"], width, height, notch_left, notch_bottom)
        if mirrored:
            edge = {"left": "right", "right": "left"}.get(edge, edge)
            if edge in ("bottom", "top", "notch floor"):
                low, high = width - high, width - low
        base, index = bus_name(pin["name"])
        key = (edge, pin["layer"], base)
        group = groups.setdefault(key, {"direction": pin["direction"], "indices": [], "low": low, "high": high})
        if index is not None:
            group["indices"].append(index)
        group["low"] = min(group["low"], low)
        group["high"] = max(group["high"], high)
    order = {"left": 0, "bottom": 1, "right": 2, "top": 3, "notch side": 4, "notch floor": 5, "inside": 6}
    rows = []
    for (edge, layer, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1],
                                                                             item[1]["low"])):
        indices = group["indices"]
        port = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        rows.append((edge, layer, port, group["direction"].lower(), max(len(indices), 1),
                     group["low"] / 1000, group["high"] / 1000))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pins_document(lef, design):
    width, height, notch_left, notch_bottom, pins = read_pins(lef, design)
    lines = ["..",
             "   " + "=" * 76,
             "   integration_pins.rst",
             "   Pin table generated from the abstract LEF",
             "   " + "=" * 76,
             "",
             ".. This file is written by scripts/integration_tables.py pins from the",
             "   abstract LEF of make views. Edit the script, not the table.",
             ""]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    for mirrored, label in ((False, "R0"), (True, "MY")):
        if mirrored:
            sentence = f"The same pins of the instance placed {label} are listed below, measured in the same way."
        else:
            sentence = (f"The signal pins of the instance placed {label} are listed below by edge and layer. "
                        "Positions run along the edge in um from the instance's lower left corner, after the "
                        "placement's mirroring, and span the pins' shapes.")
        lines += textwrap.wrap(sentence, 76)
        lines.append("")
        header = ("Edge", "Layer", "Port", "Dir", "Pins", "From um", "To um")
        rows = [(edge, layer, port, direction, count, f"{low:.3f}", f"{high:.3f}")
                for edge, layer, port, direction, count, low, high in
                pin_rows(width, height, notch_left, notch_bottom, pins, mirrored)]
        lines += rst_table(header, rows)
        lines.append("")
    counts = {}
    for pin in supplies:
        counts.setdefault((pin["name"], pin["layer"]), []).append(pin["box"])
    summary = ", ".join(f"{name} {len(boxes)} straps on {layer}" for (name, layer), boxes in sorted(counts.items()))
    lines += textwrap.wrap(f"The supply pins are vertical straps inside the outline ({summary}), and in the "
                           "MY instance each strap stands at the block width less its R0 position.", 76)
    return "\n".join(lines) + "\n"


def grade_period(limits):
    core = clock(limits, "core_clk", "func")
    return f"{core['period_ns'] * 1000:g} ps"


def read_lines(path, fields):
    rows = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if words:
                if len(words) != fields:
                    sys.exit(f"{path}: expected {fields} fields in {line.strip()!r}")
                rows.append(words)
    if not rows:
        sys.exit(f"{path} is empty")
    return rows


def load_limits(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def ps_text(value_ns):
    text = ps(value_ns)
    return f"{text} ps" if value_ns < 1.0 else f"{value_ns:g} ns"


def budgets_document(grades):
    """Port budgets of every grade side by side, from the grades' limits."""
    columns = []
    for name, path in grades:
        limits = load_limits(path)
        func = figures(limits, "func")
        shift = figures(limits, "shift")
        columns.append((name, grade_period(limits), func, shift))

    def time(text):
        value = float(text)
        return f"{value / 1000:g} ns" if value >= 1000 else f"{text} ps"

    def pair(values, key, bound):
        given_in, given_out = values[f"{key}_INPUT_{bound}"], values[f"{key}_OUTPUT_{bound}"]
        if given_in == given_out:
            return time(given_in)
        return f"{time(given_in)} in, {time(given_out)} out"

    # setup and hold side of each port group, the first from the limits and
    # the second where the templates fix it
    groups = (("s_axis_*", "core_clk", lambda func, shift: pair(func, "INGRESS", "MAX"),
               lambda func, shift: pair(func, "INGRESS", "MIN")),
              ("m_axis_*", "core_clk", lambda func, shift: pair(func, "EGRESS", "MAX"),
               lambda func, shift: pair(func, "EGRESS", "MIN")),
              ("ring_in_*, ring_out_*", "ring_clk",
               lambda func, shift: f"{time(func['RING_INPUT_MAX'])} in, {time(func['RING_OUTPUT_MAX'])} out"
               if func["RING_INPUT_MAX"] != func["RING_OUTPUT_MAX"] else time(func["RING_INPUT_MAX"]),
               lambda func, shift: time(func["RING_INPUT_MIN"])),
              ("core_rst_n, ring_rst_n", "asynchronous", lambda func, shift: f"max delay {time(func['MAX_DELAY'])}",
               lambda func, shift: "no hold check"),
              ("scan_in, scan_out in func", "core_clk, ring_clk",
               lambda func, shift: f"max delay {time(func['MAX_DELAY'])}", lambda func, shift: "0 ps"),
              ("every port in shift", "core_clk, ring_clk", lambda func, shift: pair(shift, "SHIFT", "MAX"),
               lambda func, shift: pair(shift, "SHIFT", "MIN")))
    rows = []
    for ports, clock_name, setup, hold in groups:
        for side, rule in (("setup", setup), ("hold", hold)):
            rows.append((ports if side == "setup" else "", clock_name if side == "setup" else "", side,
                         *(rule(func, shift) for _, _, func, shift in columns)))

    header = ["Ports", "Clock", "Side", *(period for _, period, _, _ in columns)]
    sources = " and ".join(path for _, path in grades)
    lines = ["..",
             "   " + "=" * 76,
             "   integration_budgets.rst",
             "   Port budgets of every speed grade",
             "   " + "=" * 76,
             "",
             ".. Generated by scripts/integration_tables.py budgets from",
             *textwrap.wrap(f"{sources}. Edit the limits or the script, not the table.", 76,
                            initial_indent="   ", subsequent_indent="   "),
             ""]
    names = " and ".join(f"{name} ({period})" for name, period, _, _ in columns)
    lines += textwrap.wrap(f"The port budgets of the grades {names} are listed below by the grade's core_clk "
                           "period, each as the delay allowed outside the block.", 76)
    lines.append("")
    lines += rst_table(header, rows)
    return "\n".join(lines) + "\n"


def timing_document(grades, work, source):
    """Insertion delay and hold sides of every grade side by side, from the
    work files of the grades' Liberty runs."""
    corners = (("ss", "SS"), ("ff", "FF"))
    periods = []
    latency = {}
    slacks = {}
    for name, path in grades:
        periods.append(grade_period(load_limits(path)))
        for corner, _ in corners:
            for clock_name, _, earliest, mean, latest in read_lines(f"{work}/clock_latency_{name}_{corner}.txt", 5):
                latency[(name, clock_name, corner)] = (earliest, mean, latest)
            for group, side, slack in read_lines(f"{work}/block_slacks_{name}_{corner}.txt", 3):
                slacks[(name, group, side, corner)] = slack

    header = ["Clock", "Corner"]
    for period in periods:
        header += [f"{period} earliest", "mean", "latest"]
    rows = []
    for clock_name in ("core_clk", "ring_clk"):
        for corner, label in corners:
            cells = []
            for name, _ in grades:
                key = (name, clock_name, corner)
                if key not in latency:
                    sys.exit(f"no latency of {clock_name} at {label} for {name}")
                cells += latency[key]
            rows.append((clock_name, label, *cells))
    lines = textwrap.wrap(f".. Generated by scripts/integration_tables.py timing, {source}.", 76,
                          subsequent_indent="   ")
    lines.append("")
    lines += textwrap.wrap("Clock insertion delay in ps from the clock port to the register clock pins, "
                           "for each grade as its Liberty models were written.", 76)
    lines.append("")
    lines += rst_table(header, rows)
    lines.append("")

    groups = (("s_axis_*", "ingress_in", "needs"), ("m_axis_tready", "egress_in", "needs"),
              ("ring_in_*", "ring_in", "needs"), ("scan_in", "scan_in", "needs"),
              ("s_axis_tready", "ingress_out", "leaves"), ("m_axis_*", "egress_out", "leaves"),
              ("ring_out_*", "ring_out", "leaves"), ("scan_out", "scan_out", "leaves"))
    header = ["Ports", "Direction"]
    for period in periods:
        header += [f"{period} SS", "FF"]
    rows = []
    for ports, group, verb in groups:
        cells = []
        for name, _ in grades:
            for corner, label in corners:
                key = (name, group, "min", corner)
                if key not in slacks or slacks[key] == "none":
                    sys.exit(f"no hold slack of {group} at {label} for {name}")
                slack = float(slacks[key])
                cells.append(f"{max(-slack if verb == 'needs' else slack, 0.0):.1f}")
            direction = "input, needs" if verb == "needs" else "output, leaves"
        rows.append((ports, direction, *cells))
    lines += textwrap.wrap("Hold side of each port group in ps, counted from the clock edge at the block's pin: "
                           "the delay that an input needs outside the block, and the margin that an output "
                           "leaves the top, from the block's worst hold slack with zero delay outside.", 76)
    lines.append("")
    lines += rst_table(header, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a table of the integration notes from the views.")
    parser.add_argument("kind", choices=("pins", "budgets", "timing"))
    parser.add_argument("--lef", help="abstract LEF, for the pin table")
    parser.add_argument("--grade", nargs=2, action="append", metavar=("NAME", "LIMITS"),
                        help="a grade and its limits, once for each grade, for the budget and timing tables")
    parser.add_argument("--work", help="views work folder with each grade's latency and slack files")
    parser.add_argument("--source", default="as timed on the routed database", help="what the figures come from")
    parser.add_argument("--design", default="rs_encoder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.kind == "pins":
        if not args.lef:
            sys.exit("pins needs --lef")
        text = pins_document(args.lef, args.design)
    elif not args.grade:
        sys.exit(f"{args.kind} needs --grade for each grade")
    elif args.kind == "budgets":
        text = budgets_document(args.grade)
    else:
        if not args.work:
            sys.exit("timing needs --work")
        text = timing_document(args.grade, args.work, args.source)
    with open(args.output, "w") as file:
        file.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
