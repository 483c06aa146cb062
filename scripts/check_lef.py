#!/usr/bin/env python3
# ============================================================================
# check_lef.py
# Abstract LEF read back against the routed DEF
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45,
}


def nm(text):
    return round(float(text) * 1000)


def setting(path, name):
    with open(path) as file:
        match = re.search(rf"^set\s+{name}\s+(\S+)", file.read(), re.MULTILINE)
    if not match:
        sys.exit(f"{path} sets no {name}")
    return match.group(1)


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path, design):
    """Returns size, pins {name: {direction, use, shapes}}, obstructions
    {layer: [box]} and the overlap polygons of the macro."""
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"{path} has no macro {design}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        sys.exit(f"{path}: macro {design} has no SIZE")
    size = (nm(size.group(1)), nm(size.group(2)))

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.MULTILINE | re.DOTALL):
        name, content = pin.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", content)
        use = re.search(r"USE\s+(\S+)\s*;", content)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes_of(content, path)[0],
        }

    obstructions = {}
    overlap = []
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.MULTILINE | re.DOTALL)
    if obs:
        boxes, polygons = shapes_of(obs.group(1), path)
        for layer, box in boxes:
            obstructions.setdefault(layer, []).append(box)
        for layer, polygon in polygons:
            if layer == "OVERLAP":
                overlap.append(polygon)
            else:
                sys.exit(f"{path}: polygon on {layer}, only the overlap layer is expected to have one")
    return size, pins, obstructions, overlap


def shapes_of(text, path):
    boxes = set()
    polygons = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        for keyword in ("LAYER", "RECT", "POLYGON"):
            if keyword in words:
                words = words[words.index(keyword):]
                break
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (nm(value) for value in words[1:5])
            boxes.add((layer, db.Box(x1, y1, x2, y2)))
        elif words[0] == "POLYGON":
            values = [nm(value) for value in words[1:]]
            points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            polygons.append((layer, db.Polygon(points)))
    return boxes, polygons


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def_pins(path):
    """Returns the die polygon and pins {name: {direction, use, shapes}} of
    the DEF, with each port shape placed."""
    die = None
    pins = {}
    with open(path) as file:
        section = []
        inside = False
        for line in file:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    if die is None:
        sys.exit(f"{path} has no DIEAREA")

    for entry in re.split(r"^\s*- ", "".join(section), flags=re.MULTILINE)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = set()
        ports = re.split(r"\+ PORT", entry)
        for port in ports if len(ports) > 1 else [entry]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            trans = db.Trans(ORIENTATIONS[orientation], x, y)
            for layer, *values in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in values)
                shapes.add((layer, trans * db.Box(x1, y1, x2, y2)))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return die, pins


def layout_regions(def_path, lef_files):
    """Merged region of every drawn shape of the DEF on each metal layer,
    standard cells and SRAMs by their LEF geometry."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_placement_blockages = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        if metal_number(base) is None or purpose == "LABEL":
            continue
        region = db.Region(top.begin_shapes_rec(index))
        regions.setdefault(base, db.Region()).insert(region)
    for region in regions.values():
        region.merge()
    return regions


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the abstract LEF to the routed DEF it was written from.")
    parser.add_argument("--lef", required=True, help="abstract under check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--tech-lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--settings", required=True, help="layout settings")
    parser.add_argument("--design", default="rs_encoder")
    args = parser.parse_args()

    supply_layer = setting(args.settings, "top_supply_layer")
    top_layer = max(metal_number(supply_layer), metal_number(setting(args.settings, "max_routing_layer")))

    size, lef_pins, obstructions, overlap = read_lef(args.lef, args.design)
    die, def_pins = read_def_pins(args.def_file)
    faults = []

    # outline
    box = die.bbox()
    if size != (box.width(), box.height()) or box.left != 0 or box.bottom != 0:
        faults.append(f"SIZE {size[0] / 1000} x {size[1] / 1000} um, die {box.width() / 1000} x {box.height() / 1000} um")
    if len(overlap) != 1 or (db.Region(overlap[0]) ^ db.Region(die)).area() != 0:
        faults.append(f"overlap polygon {[str(polygon) for polygon in overlap]} is not the die {die}")
    notch = db.Region(box) - db.Region(die)
    if notch.count() != 1 or notch.bbox().right != box.right or notch.bbox().top != box.top:
        faults.append(f"die {die} is not an L with its notch at the upper right")
    print(f"outline: {box.width() / 1000:.3f} x {box.height() / 1000:.3f} um, notch "
          f"{notch.bbox().width() / 1000:.3f} x {notch.bbox().height() / 1000:.3f} um, "
          f"area {db.Region(die).area() / 1e6:.1f} um2")

    # pins
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            faults.append(f"pin {name}: in the DEF, not in the abstract")
            continue
        if name not in def_pins:
            faults.append(f"pin {name}: in the abstract, not in the DEF")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            only_lef = sorted(f"{layer} {box}" for layer, box in lef_pin["shapes"] - def_pin["shapes"])
            only_def = sorted(f"{layer} {box}" for layer, box in def_pin["shapes"] - lef_pin["shapes"])
            faults.append(f"pin {name}: shapes only in the abstract {only_lef[:3]}, only in the DEF {only_def[:3]}")
    signal_layers = sorted({layer for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")
                            for layer, _ in pin["shapes"]})
    print(f"pins: {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF, signal pins on "
          f"{' '.join(signal_layers)}")

    # supply pins
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {supply_layer}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers))}, not on {supply_layer} alone")
            else:
                print(f"supply pin {name}: {len(pin['shapes'])} shapes on {supply_layer}")

    # shapes of the abstract by layer
    abstract = {}
    for layer, boxes in obstructions.items():
        abstract.setdefault(layer, db.Region()).insert(boxes)
    for pin in lef_pins.values():
        for layer, box in pin["shapes"]:
            abstract.setdefault(layer, db.Region()).insert(box)
    for layer, region in sorted(abstract.items()):
        number = metal_number(layer)
        if number is None or number > top_layer:
            faults.append(f"the abstract has shapes on {layer}, which is above M{top_layer} or no metal")
        outside = region - db.Region(die)
        if not outside.is_empty():
            inside_notch = outside & notch
            faults.append(f"{layer}: {outside.area() / 1e6:.3f} um2 of the abstract outside the die, "
                          f"{inside_notch.area() / 1e6:.3f} um2 in the notch, first at {outside.bbox()}")

    # every drawn shape under an obstruction or a pin
    lef_files = args.tech_lef
    drawn = layout_regions(args.def_file, lef_files)
    for layer in sorted(drawn, key=metal_number):
        uncovered = drawn[layer] - abstract.get(layer, db.Region())
        status = "covered" if uncovered.is_empty() else "NOT covered"
        print(f"{layer}: {drawn[layer].count()} merged shapes of the layout, {status}")
        if not uncovered.is_empty():
            first = list(uncovered.each())[:3]
            faults.append(f"{layer}: {uncovered.count()} pieces of the layout ({uncovered.area() / 1e6:.4f} um2) "
                          f"under no obstruction or pin, first {[str(polygon.bbox()) for polygon in first]}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL  lef read-back: {len(faults)} faults in {args.lef}")
        return 1
    print(f"pass  lef read-back: {args.lef} matches {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
