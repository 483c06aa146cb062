#!/usr/bin/env python3
# ============================================================================
# views_bad_inputs.py
# Broken copies of the hand-off views
# ============================================================================

import argparse
import re
import sys


def moved_pin(text, pin, shift):
    """Moves every shape of one pin by shift um in y."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
    if not block:
        sys.exit(f"no pin {pin}")

    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block.group(0))
    return text[:block.start()] + moved + text[block.end():], f"pin {pin} moved by {shift} um in y"


def notch_obstruction(text, layer):
    """Adds a 1 um square obstruction on one layer in the middle of the notch."""
    outline = re.search(r"(LAYER OVERLAP ;\s*POLYGON ([^;]+);\n)", text)
    if not outline:
        sys.exit("no overlap polygon")
    values = [float(value) for value in outline.group(2).split()]
    xs = sorted(set(values[0::2]))
    ys = sorted(set(values[1::2]))
    if len(xs) != 3 or len(ys) != 3:
        sys.exit("the outline is not an L with one notch")
    x = (xs[1] + xs[2]) / 2
    y = (ys[1] + ys[2]) / 2
    square = f"    LAYER {layer} ;\n      RECT {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
    end = outline.end(1)
    return text[:end] + square + text[end:], f"1 um2 obstruction on {layer} at {x:.3f} {y:.3f} in the notch"


def edited_arc(text, pin, kind, offset):
    """Adds offset ps to every value of the constraint tables of the pin's
    timing groups of one type."""
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.MULTILINE | re.DOTALL)
    if not block:
        sys.exit(f"no pin {pin}")
    groups = 0

    def edit(match):
        nonlocal groups
        if f"timing_type : {kind};" not in match.group(0):
            return match.group(0)
        groups += 1
        return re.sub(r'values\((.*?)\);',
                      lambda values: "values(" + re.sub(r"-?\d+(?:\.\d+)?",
                                                        lambda number: f"{float(number.group(0)) + offset:g}",
                                                        values.group(1)) + ");",
                      match.group(0), flags=re.DOTALL)

    edited = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", edit, block.group(0), flags=re.MULTILINE | re.DOTALL)
    if groups == 0:
        sys.exit(f"pin {pin} has no {kind} arc")
    return text[:block.start()] + edited + text[block.end():], f"{groups} {kind} arcs of {pin} raised by {offset} ps"


def renamed_library(text, name):
    """Gives the library another name, as a copy of another grade's model
    renamed to pass for this one would be."""
    match = re.search(r"^library \((\S+)\) \{", text, re.MULTILINE)
    if not match:
        sys.exit("no library statement")
    renamed = text[:match.start(1)] + name + text[match.end(1):]
    return renamed, f"library {match.group(1)} renamed {name}"


def dropped_line(text, pattern):
    """Drops the first line that matches the pattern."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            return "".join(lines[:index] + lines[index + 1:]), f"dropped line {index + 1}: {line.strip()[:120]}"
    sys.exit(f"no line matches {pattern}")


def removed_instance(text, pattern):
    """Removes the first instance statement whose name matches the pattern."""
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \(.*?\);\n", text, re.MULTILINE | re.DOTALL):
        if re.search(pattern, match.group(2)):
            return text[:match.start()] + text[match.end():], f"removed instance {match.group(2).strip()} ({match.group(1)})"
    sys.exit(f"no instance matches {pattern}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of one view with a single fault.")
    parser.add_argument("kind", choices=("lef", "liberty", "sdc", "netlist"))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", help="pin of the LEF or Liberty to change")
    parser.add_argument("--shift", type=float, default=0.048, help="um that a LEF pin moves")
    parser.add_argument("--notch-layer", help="layer of an obstruction put into the notch, in place of a moved pin")
    parser.add_argument("--arc", default="setup_rising", help="timing type of the Liberty arcs to edit")
    parser.add_argument("--offset", type=float, default=50.0, help="ps added to the arcs")
    parser.add_argument("--library", help="new name of the Liberty library, in place of an edited arc")
    parser.add_argument("--pattern", help="line of the SDC or instance of the netlist to remove")
    args = parser.parse_args()

    with open(args.input) as file:
        text = file.read()
    if args.kind == "lef" and args.notch_layer:
        text, fault = notch_obstruction(text, args.notch_layer)
    elif args.kind == "lef":
        text, fault = moved_pin(text, args.pin, args.shift)
    elif args.kind == "liberty" and args.library:
        text, fault = renamed_library(text, args.library)
    elif args.kind == "liberty":
        text, fault = edited_arc(text, args.pin, args.arc, args.offset)
    elif args.kind == "sdc":
        text, fault = dropped_line(text, args.pattern)
    else:
        text, fault = removed_instance(text, args.pattern)
    with open(args.output, "w") as file:
        file.write(text)
    print(f"{args.output}: {fault}")


if __name__ == "__main__":
    main()
