#!/usr/bin/env python3
# ============================================================================
# draw_floorplan.py
# Floorplan picture with standard cells coloured by unit
# ============================================================================

import argparse
import re
import sys

from layout_picture import (Floorplan, Frame, Picture, PictureError, draw_banks, draw_legend_entry,
                            draw_pins, draw_scale_bar, LINE_HEIGHT)

# Units by instance name prefix, in legend order. Names keep their escapes
# as the DEF writes them.
UNITS = [
    ("lanes u_unit_0", 0x4477AA, r"u_unit_0\."),
    ("lanes u_unit_1", 0x88CCEE, r"u_unit_1\."),
    ("read crossbar u_read_xbar", 0xEE3377, r"u_read_xbar\."),
    ("write crossbar u_write_xbar", 0x228833, r"u_write_xbar\."),
    ("scheduler, skew table", 0xDDCC77, r"u_(scheduler|skew_table)\."),
    ("ingress u_ingress", 0xAA4499, r"u_ingress\."),
    ("egress u_egress", 0xEE7733, r"u_egress\."),
    ("ring, registers, resets", 0x44AA99, r"u_(ring|regs|core_reset)(_\w+)?\."),
    ("bank wrappers gen_bank", 0x994F00, r"gen_bank\\?\["),
    ("spare cells", 0x000000, r"spare_c\d+_"),
]
OTHER = ("other cells, no unit", 0x7F7F7F)
PHYSICAL = ("taps and fillers", 0xE4E4E4)
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

SRAM_COLOR = 0x5A6478
HALO_COLOR = 0xC4CAD6
CHANNEL_COLOR = 0xF2E2B0
PIN_COLOR = 0x000000


def classify(floorplan):
    patterns = [re.compile(pattern) for label, color, pattern in UNITS]
    groups = [[] for _ in range(len(UNITS) + 2)]
    for name, master, cell_class, box in floorplan.cells():
        if cell_class.startswith(PHYSICAL_CLASSES):
            groups[-1].append(box)
            continue
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                groups[index].append(box)
                break
        else:
            groups[-2].append(box)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--settings", required=True, help="layout settings, for the SRAM master")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels across the outline")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    try:
        floorplan = Floorplan(arguments.def_path, arguments.platform, arguments.settings)
        groups = classify(floorplan)
        entries = [(label, color) for label, color, pattern in UNITS] + [OTHER, PHYSICAL]
        legend_chars = max(len(label) for label, color in entries) + 8
        frame = Frame(floorplan, arguments.width, legend_chars, len(entries) + 8)

        picture = Picture()
        outline = picture.style(0xFFFFFF, 0x000000, width=2)
        cell_layers = [picture.style(color) for label, color in entries]
        halo = picture.style(HALO_COLOR)
        channel = picture.style(CHANNEL_COLOR)
        sram = picture.style(SRAM_COLOR, 0x2A3040)
        pins = picture.style(PIN_COLOR)
        border = picture.style(0xFFFFFF, 0x000000, hollow=True, width=2)
        label = picture.style(0xFFFFFF)
        notch = picture.style(0x7F7F7F)
        text = picture.style(0x000000)

        picture.polygon(outline, floorplan.die)
        for layer, boxes in zip(cell_layers, groups):
            for box in boxes:
                picture.box(layer, box)
        draw_banks(picture, floorplan, sram, halo, channel, label)
        draw_pins(picture, floorplan, frame, pins)
        picture.polygon(border, floorplan.die)
        for box in floorplan.notches():
            picture.text(notch, "notch", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, align="center")

        picture.text(text, arguments.title, 0, floorplan.height + frame.pixels(LINE_HEIGHT))
        for row, ((name, color), layer, boxes) in enumerate(zip(entries, cell_layers, groups)):
            draw_legend_entry(picture, frame, row, layer, text, name, len(boxes))
        row = len(entries) + 1
        for name, layer in (("SRAM", sram), ("halo", halo), ("pin channel", channel), ("signal pins", pins)):
            draw_legend_entry(picture, frame, row, layer, text, name)
            row += 1
        draw_scale_bar(picture, frame, text, text, frame.legend_x, frame.row(row + 1))

        width, height = picture.render(arguments.out, frame.window, frame.scale)
    except PictureError as error:
        print("floorplan picture: %s" % error, file=sys.stderr)
        return 1

    for (name, color), boxes in zip(entries, groups):
        print("%-30s %7d cells" % (name, len(boxes)))
    print("%s: %d x %d pixels, %d SRAMs, %d signal pins" % (arguments.out, width, height,
                                                             len(floorplan.srams), len(floorplan.pins)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
