# ============================================================================
# eco_hold_wiring.py
# Holds every other net's wiring as special wiring
# ============================================================================

"""Write the scratch DEF of the ECO route.

Every net that is not to be routed moves to SPECIALNETS, and its regular
wiring becomes special wiring of the same shapes: each segment a rectangle
with its width and end extensions, each RECT patch a rectangle, each via the
same via at the same point. The router then sees them as fixed shapes and
lays only the nets that stay in NETS, which lose their old wiring.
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
    parser.add_argument("--route-nets", required=True, help="file of net names, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.route_nets) as handle:
        route = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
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

    held = []
    routed = []
    found = set()
    held_rects = 0
    held_vias = 0
    for text in net_statements(lines[marks["NETS"] + 1:marks["END NETS"]]):
        name, connections, attributes, wiring = split_statement(text)
        if name in route:
            found.add(name)
            kept = [part for part in attributes if part.split()[1] != "NONDEFAULTRULE"]
            routed.append(" ".join([f"    - {name}", connections] + kept + [";\n"]))
            continue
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

    missing = sorted(route - found)
    if missing:
        raise WiringError(f"{len(missing)} nets to route are not in the DEF: {' '.join(missing[:5])}")

    special_count = int(lines[marks["SPECIALNETS"]].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:marks["SPECIALNETS"]])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]])
        out.writelines(held)
        out.writelines(lines[marks["END SPECIALNETS"]:marks["NETS"]])
        out.write(f"NETS {len(routed)} ;\n")
        out.writelines(routed)
        out.writelines(lines[marks["END NETS"]:])

    print(f"held nets     {len(held)}")
    print(f"held shapes   {held_rects} wires, {held_vias} vias")
    print(f"nets to route {len(routed)}")


if __name__ == "__main__":
    try:
        main()
    except WiringError as error:
        sys.exit(f"eco_hold_wiring: {error}")
