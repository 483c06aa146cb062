# ============================================================================
# eco_hold_wiring.py
# Holds every other net's wiring as special wiring
# ============================================================================

"""Write the pruned and the scratch DEF of the ECO route.

Nets that only lost pins keep their wiring but for the branches that led to
those pins: the via onto each lost pin goes, then every wire or via left
touching at most one other shape, until none is left. The pruned DEF holds
the patched DEF with those nets cut back.

A net that is routed again keeps its wiring on and above the anchor layer
(M5 and the vias onto it), so that no mask from V4 up changes. Each
connected piece of that wiring becomes a pin of the net in the scratch DEF,
made of the piece's shapes on the route's layers, and the router joins the
net's cell pins to those pieces. The pruned DEF keeps the pieces as the
net's wiring, to which the splice adds the routed wiring.

In the scratch DEF every net that is not to be routed moves to SPECIALNETS,
and its regular wiring becomes special wiring of the same shapes: each
segment a rectangle with its width and end extensions, each RECT patch a
rectangle, each via the same via at the same point. The router then sees
them as fixed shapes and lays only the new nets and the nets that gained
pins, which stay in NETS.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class WiringError(Exception):
    pass


def layer_widths(lef_path):
    """Default width and wire extension of each routing layer, in DEF units."""
    widths = {}
    extensions = {}
    units = 1000
    layer = None
    routing = False
    with open(lef_path) as lef:
        for raw in lef:
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif layer and routing and words[0] == "WIREEXTENSION":
                extensions[layer] = round(float(words[1]) * units)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths, extensions


def rule_widths(header_lines):
    """Widths and extensions of the DEF's non-default rules."""
    rules = {}
    name = None
    for line in header_lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "-" and name is None:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"]:
            layer = words[2]
            entry = {}
            for key, value in zip(words[3::2], words[4::2]):
                if key in ("WIDTH", "WIREEXT"):
                    entry[key] = int(value)
            rules[name][layer] = entry
        if name and line.rstrip().endswith(";"):
            name = None
    return rules


def split_statement(text):
    """Connections, attributes and wiring of one net's statement."""
    body = text.strip()
    if not body.startswith("-") or not body.endswith(";"):
        raise WiringError(f"not a net statement: {body[:80]}")
    body = body[1:-1]
    parts = re.split(r"(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|NONDEFAULTRULE|SOURCE|WEIGHT|"
                     r"ORIGINAL|PATTERN|ESTCAP|SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY|PROPERTY)\b)", body)
    head = parts[0].split(None, 1)
    name = head[0]
    connections = head[1].strip() if len(head) > 1 else ""
    attributes = []
    wiring = []
    for part in parts[1:]:
        part = part.strip()
        keyword = part.split()[1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(part)
        else:
            attributes.append(part)
    return name, connections, attributes, wiring


def shapes(wiring, rule, widths, extensions, rules):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of regular wiring."""
    rects = []
    vias = []
    for part in wiring:
        text = re.sub(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)\s+", "", part)
        for statement in re.split(r"\bNEW\b", text):
            tokens = re.findall(r"\([^)]*\)|\S+", statement)
            if not tokens:
                continue
            layer = tokens.pop(0)
            tapered = False
            if tokens and tokens[0] == "TAPER":
                tapered = True
                tokens.pop(0)
            if tokens and tokens[0] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                raise WiringError(f"unsupported wiring keyword {tokens[0]}")
            entry = {} if tapered or rule is None else rules[rule].get(layer, {})
            width = entry.get("WIDTH", widths.get(layer))
            if width is None:
                raise WiringError(f"no width for layer {layer}")
            default_extension = entry.get("WIREEXT", extensions.get(layer, width // 2))
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    match = POINT.fullmatch(token)
                    if not match:
                        raise WiringError(f"bad point {token}")
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    extension = int(match.group(3)) if match.group(3) else default_extension
                    if last is not None and last[3] == "point":
                        rects.append(segment(layer, last, (x, y, extension), width))
                    last = (x, y, extension, "point")
                    index += 1
                elif token == "RECT":
                    box = [int(value) for value in tokens[index + 1].strip("()").split()]
                    rects.append((layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    last = (last[0], last[1], last[2], "rect")
                    index += 2
                else:
                    vias.append((token, last[0], last[1]))
                    last = (last[0], last[1], last[2], "via")
                    index += 1
    return rects, vias


def segment(layer, start, end, width):
    half = width // 2
    x1, y1, e1 = start[:3]
    x2, y2, e2 = end[:3]
    if y1 == y2:
        left, right = (x1, x2) if x1 <= x2 else (x2, x1)
        left_ext, right_ext = (e1, e2) if x1 <= x2 else (e2, e1)
        return (layer, left - left_ext, y1 - half, right + right_ext, y1 + half)
    if x1 == x2:
        low, high = (y1, y2) if y1 <= y2 else (y2, y1)
        low_ext, high_ext = (e1, e2) if y1 <= y2 else (e2, e1)
        return (layer, x1 - half, low - low_ext, x1 + half, high + high_ext)
    raise WiringError(f"diagonal segment on {layer}")


def special_statement(name, connections, attributes, rects, vias, via_layers):
    lines = [f"    - {name} {connections}".rstrip()]
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    first = True
    for via, x, y in vias:
        keyword = "+ ROUTED" if first else "NEW"
        lines.append(f"      {keyword} {via_layers(via)} 0 ( {x} {y} ) {via}")
        first = False
    kept = [part for part in attributes if part.split()[1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PROPERTY")]
    for part in kept:
        lines.append(f"      {part}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def via_layer_map(lef_path, def_vias):
    """Bottom routing layer of each via, from the LEF and the DEF's VIAS."""
    bottoms = {}
    via = None
    with open(lef_path) as lef:
        for raw in lef:
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
            elif via and words[0] == "LAYER" and via not in bottoms and not words[1].startswith("V"):
                bottoms[via] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    for line in def_vias:
        match = re.match(r"\s*- (\S+) .*?(?:LAYERS (\S+)|RECT (\S+))", line)
        if match:
            bottoms[match.group(1)] = match.group(2) or match.group(3)

    def lookup(name):
        if name not in bottoms:
            raise WiringError(f"via {name} not in the LEF or the DEF")
        return bottoms[name]
    return lookup


def via_shapes(lef_path, def_vias):
    """Metal rectangles of each via by layer, relative to its origin."""
    shapes = {}
    via = None
    layer = None
    units = 1000
    with open(lef_path) as lef:
        for raw in lef:
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                shapes[via] = []
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and layer and words[0] == "RECT" and not layer.startswith("V"):
                box = [round(float(value) * units) for value in words[1:5]]
                shapes[via].append((layer, *box))
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    for line in def_vias:
        match = re.match(r"\s*- (\S+) ", line)
        if match and " RECT " in line:
            shapes[match.group(1)] = [
                (layer, int(x1), int(y1), int(x2), int(y2))
                for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not layer.startswith("V")]
    return shapes


def element_shapes(line, state, widths, extensions, vias):
    """Metal rectangles of one wiring line, and whether it is a pin via."""
    statement = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line.strip().rstrip(";").strip())
    rects, placed = shapes([f"+ ROUTED {statement}"], None, widths, extensions, {})
    result = list(rects)
    pin_via = False
    for name, x, y in placed:
        if name not in vias:
            raise WiringError(f"via {name} has no shapes")
        for layer, x1, y1, x2, y2 in vias[name]:
            result.append((layer, x + x1, y + y1, x + x2, y + y2))
            if layer == "M1":
                pin_via = True
    return result, pin_via, bool(placed), " RECT " in statement


def touching(first, second):
    for layer, x1, y1, x2, y2 in first:
        for other, u1, v1, u2, v2 in second:
            if layer == other and x1 <= u2 and u1 <= x2 and y1 <= v2 and v1 <= y2:
                return True
    return False


def idle_via(index, elements, neighbours):
    """A via that touches kept metal on one of its layers alone, and whose
    neighbours hold together without it, joins nothing and would leave a pad
    under the minimum area."""
    layers = {box[0] for box in elements[index][0]}
    touched = set()
    for other in neighbours[index]:
        for layer in layers:
            mine = [box for box in elements[index][0] if box[0] == layer]
            if touching(mine, elements[other][0]):
                touched.add(layer)
    if len(touched) > 1:
        return False
    members = sorted(neighbours[index])
    if not members:
        return True
    reached = {members[0]}
    front = [members[0]]
    while front:
        current = front.pop()
        for other in members:
            if other not in reached and touching(elements[current][0], elements[other][0]):
                reached.add(other)
                front.append(other)
    return len(reached) == len(members)


def prune(text, boxes, widths, extensions, vias):
    """Statement with the branches to the lost pins cut, or None when the
    wiring is not one element a line."""
    lines = text.rstrip("\n").split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip().startswith("+ ROUTED")]
    if len(starts) != 1 or any(" ROUTED " in line for line in lines[:starts[0]]):
        return None
    head = "\n".join(lines[:starts[0]])
    body = lines[starts[0]:]
    elements = []
    for line in body:
        if line.strip().startswith("+") and not line.strip().startswith("+ ROUTED"):
            return None
        elements.append(element_shapes(line, None, widths, extensions, vias))

    neighbours = [set() for _ in elements]
    for index in range(len(elements)):
        for other in range(index + 1, len(elements)):
            if touching(elements[index][0], elements[other][0]):
                neighbours[index].add(other)
                neighbours[other].add(index)

    # Only what loses a neighbour is looked at again, so a stub that the
    # router left in the released wiring stays as it is.
    alive = set(range(len(elements)))
    queue = []
    for index, (shapes_, pin_via, is_via, patch) in enumerate(elements):
        if pin_via:
            cut = [box for box in shapes_ if box[0] == "M1"][0]
            x = (cut[1] + cut[3]) // 2
            y = (cut[2] + cut[4]) // 2
            if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes):
                queue.append(index)
    while queue:
        index = queue.pop()
        if index not in alive:
            continue
        alive.discard(index)
        for other in neighbours[index]:
            neighbours[other].discard(index)
            if other not in alive:
                continue
            shapes_, pin_via, is_via, patch = elements[other]
            if not pin_via and len(neighbours[other]) <= (0 if patch else 1):
                queue.append(other)
            elif is_via and not pin_via and idle_via(other, elements, neighbours):
                queue.append(other)
    # Kept lines stay as written, but for the keyword of the first and the
    # end of the statement.
    kept = [re.sub(r"\s*;\s*$", "", body[index]) if index == len(body) - 1 else body[index]
            for index in sorted(alive)]
    if not kept:
        return head + " ;\n"
    kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
    kept[-1] = kept[-1].rstrip() + " ;"
    return "\n".join([head] + kept) + "\n"


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def anchor_pieces(text, widths, extensions, vias, level):
    """Wiring lines on or above the anchor layer, as connected pieces of
    (line, shapes), or None when the wiring is not one element a line."""
    lines = text.rstrip("\n").split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip().startswith("+ ROUTED")]
    if not starts:
        return []
    if len(starts) != 1 or "NONDEFAULTRULE" in text:
        return None
    elements = []
    for line in lines[starts[0]:]:
        if line.strip().startswith("+") and not line.strip().startswith("+ ROUTED"):
            return None
        shapes_ = element_shapes(line, None, widths, extensions, vias)[0]
        if any(metal_level(box[0]) >= level for box in shapes_):
            elements.append((re.sub(r"\s*;\s*$", "", line), shapes_))

    piece_of = list(range(len(elements)))

    def root(index):
        while piece_of[index] != index:
            piece_of[index] = piece_of[piece_of[index]]
            index = piece_of[index]
        return index

    for index in range(len(elements)):
        for other in range(index + 1, len(elements)):
            if touching(elements[index][1], elements[other][1]):
                piece_of[root(index)] = root(other)
    pieces = {}
    for index, element in enumerate(elements):
        pieces.setdefault(root(index), []).append(element)
    return list(pieces.values())


def anchored_statement(text, pieces):
    """The net's statement with its anchor wiring alone."""
    head = text.split("+ ROUTED", 1)[0].rstrip()
    kept = [line for piece in pieces for line, shapes_ in piece]
    kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
    return "\n".join([head] + kept) + " ;\n"


def pin_statement(pin, net, shapes_, top_level):
    lines = [f"    - {pin} + NET {net} + DIRECTION INOUT + USE SIGNAL", "      + PORT"]
    for layer, x1, y1, x2, y2 in shapes_:
        if 0 < metal_level(layer) <= top_level:
            lines.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if len(lines) == 2:
        raise WiringError(f"net {net}: an anchor piece has no shape on the route's layers")
    lines.append("        + FIXED ( 0 0 ) N ;")
    return "\n".join(lines) + "\n"


def strip_wiring(text):
    """Statement without its wiring, for a net that is routed again whole."""
    name, connections, attributes, wiring = split_statement(text)
    if not wiring:
        return text
    return " ".join([f"    - {name}", connections] + attributes + [";\n"])


def read_nets_file(path):
    kinds = {}
    boxes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lost":
                values = [int(value) for value in words[3:]]
                boxes.setdefault(words[1], []).extend(
                    tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4))
            else:
                kinds[words[0]] = words[1] if len(words) > 1 else "route"
    return kinds, boxes


def net_statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []
    if statement:
        raise WiringError("NETS section ends inside a statement")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True,
                        help="touched nets as NAME KIND (new, gain or lose), and lost pins' M1 rectangles")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--pruned", required=True, help="patched DEF with the losing nets cut back")
    parser.add_argument("--out", required=True, help="scratch DEF of the route")
    parser.add_argument("--route-list", required=True, help="nets that the route lays, one a line")
    parser.add_argument("--reroute", help="losing nets to route again whole, one a line")
    parser.add_argument("--anchor-layer", default="M5",
                        help="lowest layer whose wiring a routed net keeps")
    parser.add_argument("--top-layer", default="M4", help="top layer of the route")
    args = parser.parse_args()
    anchor_level = metal_level(args.anchor_layer)
    top_level = metal_level(args.top_layer)

    kinds, boxes = read_nets_file(args.nets)
    if args.reroute:
        with open(args.reroute) as handle:
            for line in handle:
                if line.split() and line.split()[0] in kinds:
                    kinds[line.split()[0]] = "gain"
    route = {name for name, kind in kinds.items() if kind in ("new", "gain", "route")}
    losing = {name for name, kind in kinds.items() if kind == "lose"}
    with open(args.def_file) as handle:
        lines = handle.readlines()

    marks = {}
    for index, line in enumerate(lines):
        for key in ("NONDEFAULTRULES", "END NONDEFAULTRULES", "VIAS", "END VIAS",
                    "SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
            if line.startswith(key + " ") or line.rstrip() == key:
                marks.setdefault(key, index)
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in marks:
            raise WiringError(f"{args.def_file} has no {key}")

    widths, extensions = layer_widths(args.lef)
    rules = rule_widths(lines[marks["NONDEFAULTRULES"] + 1:marks["END NONDEFAULTRULES"]]) \
        if "NONDEFAULTRULES" in marks else {}
    via_layers = via_layer_map(args.lef, lines[marks["VIAS"] + 1:marks["END VIAS"]] if "VIAS" in marks else [])

    via_metal = via_shapes(args.lef, lines[marks["VIAS"] + 1:marks["END VIAS"]] if "VIAS" in marks else [])
    held = []
    routed = []
    pruned_lines = list(lines[:marks["NETS"] + 1])
    found = set()
    held_rects = 0
    held_vias = 0
    pruned_count = 0
    anchor_pins = []
    anchored_nets = 0
    for text in net_statements(lines[marks["NETS"] + 1:marks["END NETS"]]):
        name = text.split()[1]
        if name in losing:
            found.add(name)
            cut = prune(text, boxes.get(name, []), widths, extensions, via_metal)
            if cut is None:
                print(f"net {name}: wiring is not one shape a line, so it is routed again whole")
                route.add(name)
            else:
                removed = text.count("\n") - cut.count("\n")
                print(f"net {name}: {removed} wiring lines cut back to {len(boxes.get(name, []))} lost pins")
                text = cut
                pruned_count += 1
        if name in route:
            pieces = anchor_pieces(text, widths, extensions, via_metal, anchor_level)
            if pieces is None:
                raise WiringError(f"net {name}: wiring is not one shape a line, so its anchors are unknown")
            scratch = strip_wiring(text)
            if pieces:
                text = anchored_statement(text, pieces)
                references = []
                for piece in pieces:
                    pin = f"eco_anchor_{len(anchor_pins) + 1}"
                    anchor_pins.append(pin_statement(pin, name, [box for line, boxes in piece for box in boxes],
                                                     top_level))
                    references.append(f"( PIN {pin} )")
                scratch = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + " " + " ".join(references), scratch)
                anchored_nets += 1
            else:
                text = scratch
            pruned_lines.append(text)
            found.add(name)
            routed.append(scratch)
            continue
        pruned_lines.append(text)
        name, connections, attributes, wiring = split_statement(text)
        rule = None
        for part in attributes:
            if part.split()[1] == "NONDEFAULTRULE":
                rule = part.split()[2]
                if rule not in rules:
                    raise WiringError(f"net {name}: rule {rule} not in NONDEFAULTRULES")
        rects, vias = shapes(wiring, rule, widths, extensions, rules)
        held_rects += len(rects)
        held_vias += len(vias)
        held.append(special_statement(name, connections, attributes, rects, vias, via_layers))

    pruned_lines.extend(lines[marks["END NETS"]:])
    with open(args.pruned, "w") as out:
        out.writelines(pruned_lines)

    missing = sorted((route | losing) - found)
    if missing:
        raise WiringError(f"{len(missing)} nets to route are not in the DEF: {' '.join(missing[:5])}")

    special_count = int(lines[marks["SPECIALNETS"]].split()[1])
    pins_start = next(index for index, line in enumerate(lines) if re.match(r"PINS \d+ ;", line))
    pins_end = next(index for index, line in enumerate(lines) if line.rstrip() == "END PINS")
    pin_count = int(lines[pins_start].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:pins_start])
        out.write(f"PINS {pin_count + len(anchor_pins)} ;\n")
        out.writelines(lines[pins_start + 1:pins_end])
        out.writelines(anchor_pins)
        out.writelines(lines[pins_end:marks["SPECIALNETS"]])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]])
        out.writelines(held)
        out.writelines(lines[marks["END SPECIALNETS"]:marks["NETS"]])
        out.write(f"NETS {len(routed)} ;\n")
        out.writelines(routed)
        out.writelines(lines[marks["END NETS"]:])

    with open(args.route_list, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(route))

    print(f"held nets     {len(held)}")
    print(f"held shapes   {held_rects} wires, {held_vias} vias")
    print(f"nets to route {len(routed)}")
    print(f"nets cut back {pruned_count}")
    print(f"nets anchored {anchored_nets} on {len(anchor_pins)} pieces at {args.anchor_layer} and above")


if __name__ == "__main__":
    try:
        main()
    except WiringError as error:
        sys.exit(f"eco_hold_wiring: {error}")
