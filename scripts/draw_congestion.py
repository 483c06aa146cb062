#!/usr/bin/env python3
# ============================================================================
# draw_congestion.py
# Heat map of a global route congestion report
# ============================================================================

import argparse
import os
import re
import sys

from layout_picture import (Floorplan, Frame, Picture, PictureError, draw_banks, draw_legend_entry,
                            draw_scale_bar, LINE_HEIGHT)

# The router lists only the gcells whose usage passes the capacity left
# after its reserve, one record of four lines each. Capacity and usage are
# summed over the gcell, while congestion counts the tracks over on each part
# of it, so a listed gcell can use fewer tracks in all than its capacity.
RECORD = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\s+srcs:( \S+)*\s*$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOUNDS = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

# Usage over capacity, lower bound of each band in percent
BANDS = [
    (0, 0xD9F0D3),
    (100, 0xFEE391),
    (105, 0xFEC44F),
    (110, 0xFB9A29),
    (120, 0xD95F0E),
    (135, 0x8C2D04),
]


def read_report(path):
    """Records of the report as dicts. Every line must belong to a record
    and every record must be complete, or the report is refused."""
    if not os.path.isfile(path):
        raise PictureError("no congestion report at %s" % path)
    records = []
    record = None
    expected = RECORD
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            where = "%s line %d" % (path, number)
            if expected is RECORD:
                match = RECORD.match(line)
                if not match:
                    raise PictureError("%s: expected a violation record, read '%s'" % (where, line[:60]))
                record = {"direction": match.group(1).lower(), "line": number}
                expected = SOURCES
            elif expected is SOURCES and SOURCES.match(line):
                expected = COMMENT
            elif expected in (SOURCES, COMMENT):
                match = COMMENT.match(line)
                if not match:
                    raise PictureError("%s: expected capacity and usage, read '%s'" % (where, line[:60]))
                capacity, usage, over = (int(value) for value in match.groups())
                if over < 1 or over < usage - capacity:
                    raise PictureError("%s: capacity %d, usage %d and congestion %d do not agree"
                                       % (where, capacity, usage, over))
                record.update(capacity=capacity, usage=usage)
                expected = BOUNDS
            else:
                match = BOUNDS.match(line)
                if not match:
                    raise PictureError("%s: expected the gcell's bbox, read '%s'" % (where, line[:60]))
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                if x2 <= x1 or y2 <= y1:
                    raise PictureError("%s: empty gcell" % where)
                record["box"] = (x1, y1, x2, y2)
                records.append(record)
                expected = RECORD
    if expected is not RECORD:
        raise PictureError("%s ends inside the record of line %d" % (path, record["line"]))
    return records


def band(record):
    if record["capacity"] == 0:
        return len(BANDS) - 1
    percent = 100.0 * record["usage"] / record["capacity"]
    index = 0
    for number, (lower, color) in enumerate(BANDS):
        if percent >= lower:
            index = number
    return index


def main():
    parser = argparse.ArgumentParser(description="Draw the gcells of a congestion report over the floorplan.")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same run, for outline and SRAMs")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--settings", required=True, help="layout settings, for the SRAM master")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels across the outline")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    try:
        records = read_report(arguments.report)
        floorplan = Floorplan(arguments.def_path, arguments.platform, arguments.settings)
        for record in records:
            x1, y1, x2, y2 = record["box"]
            if x1 < 0 or y1 < 0 or x2 > floorplan.width + 1 or y2 > floorplan.height + 1:
                raise PictureError("gcell of %s line %d lies outside %s"
                                   % (arguments.report, record["line"], arguments.def_path))

        counts = [0] * len(BANDS)
        for record in records:
            counts[band(record)] += 1
        horizontal = sum(1 for record in records if record["direction"] == "horizontal")
        worst = max(records, key=lambda record: record["usage"] / max(record["capacity"], 0.5), default=None)

        notes = ["%d gcells listed" % len(records),
                 "%d horizontal, %d vertical" % (horizontal, len(records) - horizontal)]
        if worst:
            notes.append("worst %d tracks used of %d" % (worst["usage"], worst["capacity"]))
        notes += ["", "capacity net of the router's reserve", "blank: within capacity, not listed"]
        legend_chars = max(len(note) for note in notes)
        frame = Frame(floorplan, arguments.width, legend_chars, len(BANDS) + len(notes) + 5)

        picture = Picture()
        outline = picture.style(0xFFFFFF, 0x000000, width=2)
        keepout = picture.style(0xEEEEEE)
        band_layers = [picture.style(color) for lower, color in BANDS]
        sram = picture.style(0xFFFFFF, 0x2A3040, hollow=True, width=2)
        label = picture.style(0x2A3040)
        text = picture.style(0x000000)

        picture.polygon(outline, floorplan.die)
        halos, channels = floorplan.keepouts()
        picture.region(keepout, halos + channels)
        for record in records:
            picture.box(band_layers[band(record)], record["box"])
        draw_banks(picture, floorplan, sram, None, None, label)

        picture.text(text, arguments.title, 0, floorplan.height + frame.pixels(LINE_HEIGHT))
        draw_legend_entry(picture, frame, 0, None, text, "tracks used over capacity")
        for row, ((lower, color), layer, count) in enumerate(zip(BANDS, band_layers, counts)):
            upper = BANDS[row + 1][0] if row + 1 < len(BANDS) else None
            if lower == 0:
                name = "under %d %%, listed" % upper
            elif upper:
                name = "%d to %d %%" % (lower, upper)
            else:
                name = "%d %% and over" % lower
            draw_legend_entry(picture, frame, row + 1, layer, text, name, count)
        row = len(BANDS) + 2
        for note in notes:
            picture.text(text, note, frame.legend_x, frame.row(row))
            row += 1
        draw_scale_bar(picture, frame, text, text, frame.legend_x, frame.row(row + 1))

        width, height = picture.render(arguments.out, frame.window, frame.scale)
    except PictureError as error:
        print("congestion map: %s" % error, file=sys.stderr)
        return 1

    for (lower, color), count in zip(BANDS, counts):
        print("from %3d %%  %5d gcells" % (lower, count))
    print("%s: %d x %d pixels, %s" % (arguments.out, width, height, ", ".join(note for note in notes[:3])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
