#!/usr/bin/env python3
# =============================================================================
# eco_wires.py    Nets whose wiring an ECO changed
# =============================================================================
"""Compare the routed nets of two DEF files and sort the changes: nets that
the ECO added or removed, nets whose pins changed, and nets whose pins are
the same but whose wires differ. The last kind is what the router changed
beyond the edit. The ECO stage's list of the nets it touched tells those
apart from the nets that the router moved on its own."""

import argparse
import re
import sys


def read_nets(path):
    """name -> (pins, wiring) of the NETS section."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    nets = {}
    for record in text[start.end():end].split(";"):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- "):
            raise SystemExit(f"{path}: unparsed net record: {record[:60]}")
        head, _, wiring = record[2:].partition("+ ROUTED")
        words = head.split()
        name = words[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        nets[name] = (pins, " ".join(wiring.split()))
    return nets


def wire_box(wiring):
    """Bounding box of a net's wiring, in database units, or None."""
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", wiring)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(box, boxes):
    return any(box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]
               for other in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="routed DEF of the start")
    parser.add_argument("--after", required=True, help="routed DEF after the ECO")
    parser.add_argument("--touched", required=True, help="nets that the ECO stage routed again, one a line")
    parser.add_argument("--list", type=int, default=20, help="names to print of each kind")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    with open(args.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    pins_changed = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rewired = sorted(name for name in set(before) & set(after)
                     if before[name][0] == after[name][0] and before[name][1] != after[name][1])
    rewired_touched = [name for name in rewired if name in touched]
    rewired_other = [name for name in rewired if name not in touched]

    print(f"nets before {len(before)}, after {len(after)}")
    print(f"added                       {len(added)}")
    print(f"removed                     {len(removed)}")
    print(f"pins changed                {len(pins_changed)}")
    print(f"same pins, wires changed    {len(rewired)}")
    print(f"  touched by the ECO stage  {len(rewired_touched)}")
    print(f"  changed by the router     {len(rewired_other)}")
    # Where the router's own changes lie, against the wires of the touched
    # and added nets after the ECO
    edited = [wire_box(after[name][1]) for name in set(touched) | set(added) if name in after]
    edited = [box for box in edited if box]
    near = [name for name in rewired_other
            if (box := wire_box(before[name][1])) and overlaps(box, edited)]
    clocks = [name for name in rewired_other if "clk" in name]
    print(f"    crossing an edited net's box {len(near)}, clock nets {len(clocks)}")
    for name in rewired_other[:args.list]:
        print(f"    {name}")


if __name__ == "__main__":
    sys.exit(main())
