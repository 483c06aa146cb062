# ============================================================================
# mask_compare.py
# Layer by layer XOR of two chip GDS files
# ============================================================================

"""Compare the masks of two GDS files of one block.

The top cells are compared by their own shapes and by their instances
(cell and placement), and every cell that both files hold is compared by
its own shapes. Each layer on which the two differ is listed with the area
and the number of shapes of the XOR. The check fails when a layer outside
--allow differs, and when a file cannot be read.
"""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    names = {}
    if tech_file:
        with open(tech_file) as handle:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL  masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def placements(top):
    """Instances of the top cell as a count of (cell name, placement)."""
    counts = collections.Counter()
    examples = {}
    for instance in top.each_inst():
        name = instance.cell.name
        array = instance.cell_inst
        for a in range(max(array.na, 1)):
            for b in range(max(array.nb, 1)):
                trans = db.Trans(array.a * a + array.b * b) * array.trans if array.is_regular_array() \
                    else array.trans
                key = (name, str(trans))
                counts[key] += 1
                examples[key] = (instance.cell, trans)
    return counts, examples


def instance_region(layout, cell, trans, layer):
    if layer is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(layer))
    return region.transformed(trans)


def full_region(top, layer, window):
    if layer is None:
        return db.Region()
    shapes = top.begin_shapes_rec(layer)
    shapes.region = window
    return db.Region(shapes) & window


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="GDS of the start")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--tech", help="KLayout technology file with the layer map, for layer names")
    parser.add_argument("--allow", default="", help="layer names that may differ, comma separated")
    args = parser.parse_args()

    names = layer_names(args.tech)
    allowed = {name for name in args.allow.split(",") if name}
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"FAIL  masks: database units differ ({before.dbu} and {after.dbu})")
    dbu = before.dbu

    before_layers = layer_index(before)
    after_layers = layer_index(after)
    layers = sorted(set(before_layers) | set(after_layers))

    # Cells of both files, by their own shapes
    changed_cells = []
    after_cells = {cell.name: cell for cell in after.each_cell()}
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index() or cell.name not in after_cells:
            continue
        other = after_cells[cell.name]
        for key in layers:
            first = db.Region(cell.shapes(before_layers[key])) if key in before_layers else db.Region()
            second = db.Region(other.shapes(after_layers[key])) if key in after_layers else db.Region()
            if not (first ^ second).is_empty():
                changed_cells.append(cell.name)
                break

    # Instances of the top cell that only one file has
    before_places, before_examples = placements(before_top)
    after_places, after_examples = placements(after_top)
    only_before = before_places - after_places
    only_after = after_places - before_places

    differing = []
    for key in layers:
        first_layer = before_layers.get(key)
        second_layer = after_layers.get(key)
        first = db.Region(before_top.shapes(first_layer)) if first_layer is not None else db.Region()
        second = db.Region(after_top.shapes(second_layer)) if second_layer is not None else db.Region()
        for place, count in only_before.items():
            cell, trans = before_examples[place]
            for _ in range(count):
                first += instance_region(before, cell, trans, first_layer)
        for place, count in only_after.items():
            cell, trans = after_examples[place]
            for _ in range(count):
                second += instance_region(after, cell, trans, second_layer)
        candidate = (first ^ second).merged()
        if candidate.is_empty():
            continue

        # Shapes of unchanged instances can cover a candidate, for example a
        # new via's pad inside a cell's pin, so both files are flattened in
        # full around each candidate and compared there.
        window = db.Region([polygon.bbox().enlarged(1, 1) for polygon in candidate.each()]).merged()
        xor = (full_region(before_top, first_layer, window) ^ full_region(after_top, second_layer, window))
        xor = (xor & window).merged()
        if xor.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        differing.append(name)
        print(f"layer {name:<10} {key[0]:>3}/{key[1]:<3}  area {xor.area() * dbu * dbu:12.4f} um2  "
              f"shapes {xor.count():8d}")

    print(f"instances only in {args.before}: {sum(only_before.values())}")
    print(f"instances only in {args.after}: {sum(only_after.values())}")
    if changed_cells:
        print(f"cells drawn differently: {len(changed_cells)} ({' '.join(sorted(changed_cells)[:10])})")

    beyond = [name for name in differing if name not in allowed]
    if changed_cells:
        print(f"FAIL  masks: {len(changed_cells)} cells differ in their own shapes")
        sys.exit(1)
    if beyond:
        print(f"FAIL  masks: {len(differing)} layers differ, {len(beyond)} beyond the allowed: {' '.join(beyond)}")
        sys.exit(1)
    print(f"pass  masks: {len(differing)} layers differ, all of them allowed "
          f"({' '.join(differing) if differing else 'none'})")


if __name__ == "__main__":
    main()
