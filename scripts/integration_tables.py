#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Pin and clock tables of the integration notes
# ============================================================================

import argparse
import re
import sys
import textwrap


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


def clocks_document(paths, source):
    values = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                if line.strip():
                    clock, corner, earliest, mean, latest = line.split()
                    values[(clock, corner)] = (earliest, mean, latest)
    if not values:
        sys.exit("no clock latency lines")
    header = ("Clock", "Corner", "Earliest ps", "Mean ps", "Latest ps")
    names = {"slow": "SS", "fast": "FF"}
    rows = [(clock, names.get(corner, corner), *values[(clock, corner)])
            for clock, corner in sorted(values, key=lambda key: (key[0], key[1] != "slow"))]
    lines = textwrap.wrap(f"Clock insertion delay from the clock port to the register clock pins, {source}.", 76)
    lines.append("")
    lines += rst_table(header, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a table of the integration notes from the views.")
    parser.add_argument("kind", choices=("pins", "clocks"))
    parser.add_argument("--lef", help="abstract LEF, for the pin table")
    parser.add_argument("--latency", nargs="+", help="latency lines of each corner, for the clock table")
    parser.add_argument("--source", default="as timed on the routed database", help="what the figures come from")
    parser.add_argument("--design", default="rs_encoder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.kind == "pins":
        if not args.lef:
            sys.exit("pins needs --lef")
        text = pins_document(args.lef, args.design)
    else:
        if not args.latency:
            sys.exit("clocks needs --latency")
        text = clocks_document(args.latency, args.source)
    with open(args.output, "w") as file:
        file.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
