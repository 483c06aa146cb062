# ============================================================================
# eco_splice.py
# Routed ECO nets spliced into the patched DEF
# ============================================================================

"""Splice the wiring of the routed nets into the patched DEF.

Each routed net's statement is taken from the scratch route's DEF, after a
check that it connects the same pins as in the patched DEF and has wiring.
A net that kept wiring on the anchor layers in the patched DEF gets the
routed wiring after it. Every other line of the patched DEF is written as
it is. The wire length of
the new wiring is listed by layer and its vias by name.
"""

import argparse
import collections
import re
import sys


def net_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"NETS \d+ ;", line):
            start = index
        elif start is not None and line.rstrip() == "END NETS":
            end = index
            break
    if start is None or end is None:
        sys.exit(f"eco_splice: {path} has no NETS section")
    return start, end


def statements(lines, start, end):
    """Net name to (first line, last line + 1, text) within NETS."""
    found = {}
    first = None
    for index in range(start + 1, end):
        if first is None:
            first = index
        if lines[index].rstrip().endswith(";"):
            text = "".join(lines[first:index + 1])
            name = text.split()[1]
            found[name] = (first, index + 1, text)
            first = None
    return found


def connections(text):
    head = re.split(r"\+ ", text, maxsplit=1)[0]
    return sorted(pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                  if not (pair[0] == "PIN" and pair[1].startswith("eco_anchor_")))


def merged(old, new):
    """The patched statement's anchor wiring followed by the routed wiring."""
    if "+ ROUTED" not in old:
        return new
    head, kept = old.rstrip().rstrip(";").rstrip().split("+ ROUTED", 1)
    routed = new.rstrip().rstrip(";").rstrip().split("+ ROUTED", 1)[1]
    return f"{head}+ ROUTED{kept}\n      NEW{routed} ;\n"


def wiring_figures(text, lengths, vias):
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return False
    for statement in re.split(r"\bNEW\b", body[1]):
        tokens = re.findall(r"\([^)]*\)|[^\s;]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) == 4:
                    continue
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token not in ("RECT", "TAPER"):
                vias[token] += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF of the map stage")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--route-nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.route_nets) as handle:
        route = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    patched_nets = statements(patched, *net_section(patched, args.patched))
    routed_nets = statements(routed, *net_section(routed, args.routed))

    problems = []
    replacements = {}
    lengths = collections.Counter()
    vias = collections.Counter()
    for name in route:
        if name not in patched_nets:
            problems.append(f"{name} is not in the patched DEF")
            continue
        if name not in routed_nets:
            problems.append(f"{name} is not in the routed DEF")
            continue
        old = patched_nets[name][2]
        new = routed_nets[name][2]
        if connections(old) != connections(new):
            problems.append(f"{name} connects other pins after the route")
            continue
        if not wiring_figures(new, lengths, vias):
            problems.append(f"{name} has no wiring after the route")
            continue
        replacements[patched_nets[name][0]] = (patched_nets[name][1], merged(old, new))
    if problems:
        for line in problems[:20]:
            print(f"eco_splice: {line}")
        sys.exit(f"eco_splice: {len(problems)} of {len(route)} nets cannot be spliced")

    with open(args.out, "w") as out:
        index = 0
        while index < len(patched):
            if index in replacements:
                end, text = replacements[index]
                out.write(text)
                index = end
            else:
                out.write(patched[index])
                index += 1

    units = 1000.0
    for line in patched[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
    lines = [f"nets spliced {len(replacements)}"]
    for layer in sorted(lengths):
        lines.append(f"wire {layer:<4} {lengths[layer] / units:9.2f} um")
    lines.append(f"wire all  {sum(lengths.values()) / units:9.2f} um")
    for via in sorted(vias):
        lines.append(f"via  {via:<6} {vias[via]:6d}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
