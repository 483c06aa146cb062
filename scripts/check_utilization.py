#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Utilization of the free area, floorplan and layout
# ============================================================================

import argparse
import contextlib
import glob
import io
import os
import re
import sys
import tempfile

import check_floorplan
from def_cells import read_lef_classes

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")
FIGURES = re.compile(r"^(pass|FAIL)\s+utilization\s+([\d.]+)% at the floorplan, ([\d.]+)% placed, "
                     r"free area (\d+) um2, (\d+) spares of ([\d.]+) um2", re.M)


def read_without_wiring(path):
    """The layout less its wiring, which a routed DEF holds in bulk and the
    figure does not need."""
    with open(path) as source, tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as copy:
        skipping = False
        for line in source:
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", line):
                skipping = True
            if not skipping:
                copy.write(line)
            if re.match(r"^END (SPECIALNETS|NETS)\b", line):
                skipping = False
    try:
        return check_floorplan.read_def(copy.name)
    finally:
        os.unlink(copy.name)


def main():
    parser = argparse.ArgumentParser(description="Report utilization of the area left by the SRAMs.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout")
    parser.add_argument("--floorplan-def", required=True, help="design at the floorplan")
    parser.add_argument("--settings", required=True, help="layout settings")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--spares", help="list of the spare stage, whose area is given on its own")
    arguments = parser.parse_args()

    try:
        settings = check_floorplan.read_settings(arguments.settings)
        lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        lefs.append(os.path.join(arguments.platform, "lef", settings["sram_master"] + ".lef"))
        masters = check_floorplan.read_lef(lefs)
        classes = read_lef_classes(lefs)
        floorplan = check_floorplan.read_def(arguments.floorplan_def)
        design = read_without_wiring(arguments.def_file)
        spares = check_floorplan.read_spare_list(arguments.spares) if arguments.spares else {}
    except OSError as error:
        print("FAIL  utilization: cannot read %s (%s)" % (error.filename, error.strerror))
        return 1
    except (KeyError, AttributeError, ValueError) as error:
        print("FAIL  utilization: cannot read the inputs: %r" % error)
        return 1

    edges = check_floorplan.outline(design["die"])
    if edges is None:
        print("FAIL  utilization: die is not an L with one notch")
        return 1

    # Keep-outs are the placement blockages that hold an SRAM, as the
    # floorplan check takes them.
    srams = [check_floorplan.component_box(component, masters) for component in design["components"].values()
             if component["master"] == settings["sram_master"]]
    keepouts = [rect for rect in design["blockages"]
                if any(check_floorplan.contains(rect, box) for box in srams)]
    loose = [box for box in srams if not any(check_floorplan.contains(rect, box) for rect in keepouts)]
    if len(srams) != int(settings["sram_count"]) or loose:
        print("FAIL  utilization: %d SRAMs, %d of them outside any keep-out" % (len(srams), len(loose)))
        return 1

    # Taps are left out by the floorplan check itself. Fill and decap cells
    # come in after routing and carry no logic, so they go too.
    logic = {name: component for name, component in design["components"].items()
             if classes.get(component["master"]) not in PHYSICAL_CLASSES}
    fill = len(design["components"]) - len(logic)
    design = dict(design, components=logic)

    report = check_floorplan.Report()
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_floorplan.check_utilization(settings, design, floorplan, masters, edges, keepouts, report, spares)
    print(output.getvalue().rstrip())
    match = FIGURES.search(output.getvalue())
    if match is None:
        print("FAIL  utilization: the floorplan check gave no figures")
        return 1
    at_floorplan, on_layout, free_area = float(match.group(2)), float(match.group(3)), int(match.group(4))
    spare_count, spare_area = int(match.group(5)), float(match.group(6))

    target = 100.0 * float(settings["free_utilization"])
    figure = ("%.1f %% at the floorplan (target %.0f %% within %.1f points), %.1f %% on the layout "
              "(%d taps, fill and decaps left out), free area %d um2, %d spares of %.1f um2 in the layout figure"
              % (at_floorplan, target, check_floorplan.UTILIZATION_TOLERANCE, on_layout, fill, free_area,
                 spare_count, spare_area))
    if report.failures:
        print("FAIL  utilization: %s" % figure)
        return 1
    if on_layout <= 0.0 or free_area <= 0:
        print("FAIL  utilization: layout figure %.1f %% over %d um2 is not a reading" % (on_layout, free_area))
        return 1
    print("pass  utilization: %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
