#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Floorplan reading and drawing for the layout pictures
# ============================================================================

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

import check_floorplan
from check_utilization import read_without_wiring
from def_cells import read_lef_classes

# Pixel metrics of the viewer's bitmap font at FONT_SIZE, as it draws them
FONT_SIZE = 2
CHAR_WIDTH = 11
LINE_HEIGHT = 24
SWATCH = 14


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

class Floorplan:
    """Outline, SRAMs, keep-outs and pins of a DEF, in um."""

    def __init__(self, def_path, platform, settings_path):
        if not os.path.isfile(def_path):
            raise PictureError("no layout at %s" % def_path)
        settings = check_floorplan.read_settings(settings_path)
        lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        lefs.append(os.path.join(platform, "lef", settings["sram_master"] + ".lef"))
        missing = [path for path in lefs if not os.path.isfile(path)]
        if len(lefs) < 2 or missing:
            raise PictureError("cell LEFs missing under %s: %s" % (platform, " ".join(missing) or "none found"))
        self.masters = check_floorplan.read_lef(lefs)
        self.classes = read_lef_classes(lefs)

        design = read_without_wiring(def_path)
        self.die = design["die"]
        if len(self.die) < 2:
            raise PictureError("%s has no DIEAREA" % def_path)
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
        self.width = max(x for x, y in self.die)
        self.height = max(y for x, y in self.die)
        self.blockages = design["blockages"]
        self.components = design["components"]

        unknown = sorted({entry["master"] for entry in self.components.values()} - set(self.masters))
        if unknown:
            raise PictureError("masters without a LEF: %s" % " ".join(unknown[:5]))

        self.srams = []
        for name, entry in sorted(self.components.items()):
            if self.classes.get(entry["master"]) == "BLOCK":
                self.srams.append((name, check_floorplan.component_box(entry, self.masters)))
        self.pins = [(name, pin["x"], pin["y"]) for name, pin in sorted(design["pins"].items())
                     if not pin["special"] and pin["x"] is not None]

    def cells(self):
        """Standard cells as (name, master, class, box)."""
        for name, entry in self.components.items():
            cell_class = self.classes.get(entry["master"]) or ""
            if cell_class == "BLOCK" or entry["status"] is None:
                continue
            yield name, entry["master"], cell_class, check_floorplan.component_box(entry, self.masters)

    def keepouts(self):
        """Halos and pin channels: the placement blockages less the SRAMs,
        with a channel wherever two SRAMs of one blockage face each other."""
        blocked = db.Region()
        for box in self.blockages:
            blocked.insert(box_of(box))
        srams = db.Region()
        for name, box in self.srams:
            srams.insert(box_of(box))
        channels = db.Region()
        for blockage in self.blockages:
            inside = sorted(box for name, box in self.srams if check_floorplan.contains(blockage, box))
            for left, right in zip(inside, inside[1:]):
                if right[0] > left[2]:
                    channels.insert(box_of((left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
        halos = blocked - srams - channels
        return halos, channels & blocked

    def notches(self):
        """Parts of the bounding box outside the outline, as boxes in um."""
        die = db.Region(polygon_of(self.die))
        notches = []
        for polygon in (db.Region(die.bbox()) - die).each_merged():
            box = polygon.bbox()
            notches.append((box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
        return notches


def box_of(box):
    return db.Box(*(int(round(value * 1000)) for value in box))


def polygon_of(points):
    return db.Polygon([db.Point(int(round(x * 1000)), int(round(y * 1000))) for x, y in points])


def bank_label(name):
    match = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
    return "bank %s" % match.group(1) if match else name.split(".")[0]


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Picture:
    """A layout of shapes in nm, one layer for each style, drawn by the
    viewer. Later layers are drawn over earlier ones."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box_of(box))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(polygon_of(points))

    def text(self, layer, string, x, y, align="left"):
        text = db.Text(string, db.Trans(db.Vector(int(round(x * 1000)), int(round(y * 1000)))))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        if align == "center":
            text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def render(self, path, window, scale):
        """Draws the window (x1, y1, x2, y2 in um) at scale pixels per um."""
        width = int(round((window[2] - window[0]) * scale))
        height = int(round((window[3] - window[1]) * scale))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, hollow, line_width in self.styles:
            properties = lay.LayerProperties()
            properties.source = "%d/0@1" % number
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, width, height, 0, 3, 0, db.DBox(*window), False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise PictureError("the viewer wrote no picture to %s" % path)
        return width, height


class Frame:
    """Places the layout left, the legend right and the title above it, and
    converts pixel offsets into um at the scale of the layout."""

    def __init__(self, floorplan, layout_pixels, legend_chars, legend_rows):
        self.scale = layout_pixels / floorplan.width
        margin = 24 / self.scale
        self.legend_x = floorplan.width + 40 / self.scale
        self.legend_width = (legend_chars * CHAR_WIDTH + SWATCH + 10) / self.scale
        self.top = floorplan.height + 2 * LINE_HEIGHT / self.scale
        legend_bottom = self.top - (legend_rows + 2) * LINE_HEIGHT / self.scale
        self.window = (-margin, min(-margin, legend_bottom - margin),
                       self.legend_x + self.legend_width + margin, self.top + 0.6 * margin)

    def pixels(self, count):
        return count / self.scale

    def row(self, number):
        """Baseline of legend row number, counted from the top."""
        return self.top - (number + 1.5) * LINE_HEIGHT / self.scale


def draw_scale_bar(picture, frame, layer, text_layer, x, y):
    length = 50.0
    picture.box(layer, (x, y, x + length, y + frame.pixels(3)))
    picture.box(layer, (x, y, x + frame.pixels(1.5), y + frame.pixels(9)))
    picture.box(layer, (x + length - frame.pixels(1.5), y, x + length, y + frame.pixels(9)))
    picture.text(text_layer, "%d um" % length, x + length + frame.pixels(8), y)


def draw_legend_entry(picture, frame, row, layer, text_layer, label, count=None):
    x = frame.legend_x
    y = frame.row(row)
    if layer is not None:
        picture.box(layer, (x, y, x + frame.pixels(SWATCH), y + frame.pixels(SWATCH)))
    text_x = x + frame.pixels(SWATCH + 10)
    picture.text(text_layer, label, text_x, y)
    if count is not None:
        picture.text(text_layer, "{:,}".format(count), frame.legend_x + frame.legend_width, y, align="right")


def draw_banks(picture, floorplan, sram_layer, halo_layer, channel_layer, label_layer):
    halos, channels = floorplan.keepouts()
    if halo_layer is not None:
        picture.region(halo_layer, halos)
    if channel_layer is not None:
        picture.region(channel_layer, channels)
    for name, box in floorplan.srams:
        picture.box(sram_layer, box)
        picture.text(label_layer, bank_label(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, align="center")


def draw_pins(picture, floorplan, frame, layer):
    """Each signal pin as a short tick out of the outline."""
    die = polygon_of(floorplan.die)
    length = frame.pixels(7)
    width = max(frame.pixels(1), 0.1)
    step = 0.5
    for name, x, y in floorplan.pins:
        for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
            probe = db.Point(int(round((x + dx * step) * 1000)), int(round((y + dy * step) * 1000)))
            if not die.inside(probe):
                break
        else:
            raise PictureError("pin %s at (%.3f, %.3f) is not on the outline" % (name, x, y))
        end_x, end_y = x + dx * length, y + dy * length
        picture.box(layer, (min(x, end_x) - (width / 2 if dx == 0 else 0),
                            min(y, end_y) - (width / 2 if dy == 0 else 0),
                            max(x, end_x) + (width / 2 if dx == 0 else 0),
                            max(y, end_y) + (width / 2 if dy == 0 else 0)))
