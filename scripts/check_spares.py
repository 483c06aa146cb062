#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell counts, places and reach of a layout
# ============================================================================

import argparse
import collections
import fnmatch
import glob
import math
import os
import re
import sys

import check_floorplan
from check_floorplan import plain
from check_utilization import read_without_wiring

# A listed place and the layout's may differ by rounding alone, in um.
PLACE_TOLERANCE = 0.001
TERMINAL = re.compile(r"\(\s*(spare_c[0-9]+_\S+)\s+(\S+)\s*\)")
ANY_TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def region_boxes(design, masters, settings):
    """Boxes of the spare regions as the spare stage derives them, in um."""
    edges = check_floorplan.outline(design["die"])
    if edges is None:
        raise ValueError("die is not an L with one notch")
    margin = float(settings["core_margin"])
    srams = [check_floorplan.component_box(entry, masters) for entry in design["components"].values()
             if entry["master"] == settings["sram_master"]]
    keepouts = [rect for rect in design["blockages"] if any(check_floorplan.contains(rect, box) for box in srams)]
    lower = [rect for rect in keepouts if rect[1] < edges["lower_top"]]
    upper = [rect for rect in keepouts if rect[1] >= edges["lower_top"]]
    if not lower or not upper:
        raise ValueError("no SRAM keep-outs above and below the band")
    lower_right = max(rect[2] for rect in lower)
    boxes = {
        "lower": (lower_right, edges["bottom"] + margin, edges["right"] - margin, edges["lower_top"] - margin),
        "band": (edges["left"] + margin, max(rect[3] for rect in lower), lower_right, min(rect[1] for rect in upper)),
    }
    return boxes, keepouts


def spare_terminals(path):
    """Net of every spare pin in the layout, and every terminal of the nets
    that reach a spare, read from its NETS section."""
    terminals = {}
    members = {}
    inside = False
    listing = False
    net = None
    found = []
    reaches_spare = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)(.*)", line)
            if match or line.startswith("END NETS"):
                if reaches_spare:
                    members[net] = found
                if not match:
                    break
                net = plain(match.group(1))
                found = []
                reaches_spare = False
                listing = True
                line = match.group(2)
            elif line.lstrip().startswith(("+", "NEW")):
                listing = False
            if not listing:
                continue
            ended = "+" in line or ";" in line
            line = line.split("+")[0].split(";")[0]
            for instance, pin in ANY_TERMINAL.findall(line):
                found.append((plain(instance), pin))
                if TERMINAL.match("( %s %s )" % (instance, pin)):
                    terminals[(instance, pin)] = net
                    reaches_spare = True
            listing = not ended
    return terminals, members


def read_used(path):
    """Spares that the ECO map took: name to (master, cluster, function)."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            if fields[0] in used:
                raise ValueError("%s:%d: %s is taken twice" % (path, number, fields[0]))
            used[fields[0]] = tuple(fields[1:])
    return used


def used_problems(name, master, pins, terminals, members, tie_nets):
    """A taken spare has every pin on a net, a signal on one input at least
    (the clock too, for a flop), and an output with a load."""
    problems = []
    signals = 0
    for pin, direction in sorted(pins.items()):
        net = terminals.get((name, pin))
        if net is None:
            problems.append("%s/%s is open, though the ECO map took the cell" % (name, pin))
        elif direction == "INPUT" and net not in tie_nets:
            signals += 1
        elif direction == "INPUT" and pin == "CLK":
            problems.append("%s/CLK is on %s, though the ECO map took the flop" % (name, net))
        elif direction == "OUTPUT" and net in tie_nets:
            problems.append("%s/%s drives the tie net %s" % (name, pin, net))
        elif direction == "OUTPUT" and not [terminal for terminal in members.get(net, []) if terminal[0] != name]:
            problems.append("%s/%s drives %s, which has no load" % (name, pin, net))
    if not signals:
        problems.append("%s has every input on a tie net, though the ECO map took it" % name)
    return problems


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells to their counts, places and reach.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--spares", required=True, help="list of the spare stage")
    parser.add_argument("--settings", required=True, help="layout settings with the spare mix and grid")
    parser.add_argument("--platform", required=True, help="kit folder with lef/")
    parser.add_argument("--used", help="spares that the ECO map took, on an ECO layout")
    arguments = parser.parse_args()

    print("reads: %s" % ", ".join(path for path in (arguments.def_file, arguments.spares, arguments.settings,
                                                       arguments.used) if path))

    try:
        settings = check_floorplan.read_settings(arguments.settings)
        lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        lefs.append(os.path.join(arguments.platform, "lef", settings["sram_master"] + ".lef"))
        masters = check_floorplan.read_lef(lefs)
        spares = check_floorplan.read_spare_list(arguments.spares)
        used = read_used(arguments.used) if arguments.used else {}
        design = read_without_wiring(arguments.def_file)
        boxes, keepouts = region_boxes(design, masters, settings)
        mix = settings["spare_mix"].split()
        regions = settings["spare_regions"].split()
        reach = float(settings["spare_reach"])
        vt = settings["spare_vt"]
        units = settings["control_units"].split()
        excluded = settings["control_excluded"].split()
    except OSError as error:
        print("FAIL  spares: cannot read %s (%s)" % (error.filename, error.strerror))
        return 1
    except (KeyError, ValueError, AttributeError) as error:
        print("FAIL  spares: cannot read the inputs: %s" % error)
        return 1

    problems = []
    components = {plain(name): entry for name, entry in design["components"].items()}

    # Expected counts by region and function
    functions = {}
    for function, master, count in zip(mix[0::3], mix[1::3], mix[2::3]):
        functions[function] = ("%s_ASAP7_75t_%s" % (master, vt), int(count))
    flop_master = "%s_ASAP7_75t_%s" % (settings["spare_flop"], vt)
    tie_master = "%s_ASAP7_75t_%s" % (settings["spare_tie"], vt)
    expected = collections.Counter()
    expected_clusters = {}
    for region, columns, rows, flops in zip(regions[0::4], regions[1::4], regions[2::4], regions[3::4]):
        clusters = int(columns) * int(rows)
        expected_clusters[region] = clusters
        for function, (master, count) in functions.items():
            expected[(region, master)] += clusters * count
        expected[(region, flop_master)] += clusters * int(flops)
        expected[(region, tie_master)] += clusters

    # Each listed spare as listed, fixed, and clear of the keep-outs
    found = collections.Counter()
    clusters = collections.defaultdict(list)
    area = 0.0
    for name, (master, cluster, region, x, y) in sorted(spares.items()):
        entry = components.get(name)
        if entry is None:
            problems.append("%s is listed but not in the layout" % name)
            continue
        if entry["master"] != master:
            problems.append("%s is %s, listed as %s" % (name, entry["master"], master))
        if entry["status"] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, entry["status"]))
        if abs(entry["x"] - x) > PLACE_TOLERANCE or abs(entry["y"] - y) > PLACE_TOLERANCE:
            problems.append("%s stands at (%.3f, %.3f), listed at (%.3f, %.3f)" % (name, entry["x"], entry["y"], x, y))
        if entry["master"] not in masters:
            problems.append("%s has a cell %s that no LEF holds" % (name, entry["master"]))
            continue
        box = check_floorplan.component_box(entry, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            problems.append("%s stands in an SRAM halo or pin channel" % name)
        width, height = masters[entry["master"]]["size"]
        area += width * height
        found[(region, entry["master"])] += 1
        clusters[cluster].append((region, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    # Unused: every input on the cluster's tie-low net, every output open.
    # A spare that the ECO map took drives a load and takes a signal.
    terminals, members = spare_terminals(arguments.def_file)
    tie_nets = {"spare_%s_low" % entry[1] for entry in spares.values()}
    for name, (master, cluster, function) in sorted(used.items()):
        if name not in spares:
            problems.append("%s is taken by the ECO map but is no listed spare" % name)
        elif master != spares[name][0]:
            problems.append("%s is taken as %s, listed as %s" % (name, master, spares[name][0]))
    for name, (master, cluster, region, x, y) in sorted(spares.items()):
        if name not in components or master not in masters:
            continue
        low = "spare_%s_low" % cluster
        pins = masters[master]["pins"]
        if name in used:
            problems += used_problems(name, master, pins, terminals, members, tie_nets)
            continue
        for pin, direction in sorted(pins.items()):
            net = terminals.get((name, pin))
            if direction == "INPUT" and net != low:
                problems.append("%s/%s is on %s, not on %s" % (name, pin, net, low))
            elif direction == "OUTPUT" and master.startswith("TIELO") and net != low:
                problems.append("%s/%s drives %s, not %s" % (name, pin, net, low))
            elif direction == "OUTPUT" and not master.startswith("TIELO") and net is not None:
                problems.append("%s/%s drives %s%s" % (name, pin, net,
                                ", and the ECO map did not take it" if arguments.used else ""))
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in unlisted:
        problems.append("%s is named as a spare but not listed" % name)

    # Counts by region and cell
    for key in sorted(set(expected) | set(found)):
        if found[key] != expected[key]:
            problems.append("%s: %d %s, expected %d" % (key[0], found[key], key[1], expected[key]))
    centres = {}
    by_region = collections.Counter()
    for cluster, members in sorted(clusters.items()):
        names = {region for region, x, y in members}
        if len(names) != 1:
            problems.append("cluster %s is listed in regions %s" % (cluster, ", ".join(sorted(names))))
        region = members[0][0]
        x = sum(member[1] for member in members) / len(members)
        y = sum(member[2] for member in members) / len(members)
        box = boxes.get(region)
        if box is None or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            problems.append("cluster %s at (%.1f, %.1f) is outside the %s region" % (cluster, x, y, region))
        centres[cluster] = (x, y)
        by_region[region] += 1
    for region, count in sorted(expected_clusters.items()):
        if by_region[region] != count:
            problems.append("%s: %d clusters, expected %d" % (region, by_region[region], count))

    # Reach from every control register
    registers = []
    for name, entry in components.items():
        if not entry["master"].startswith(("SDF", "DFF")) or name in spares:
            continue
        if name.split(".")[0] not in units or any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            continue
        registers.append(name)
    worst = (0.0, None, None)
    far = 0
    for name in sorted(registers):
        box = check_floorplan.component_box(components[name], masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items()) \
            if centres else (math.inf, None)
        if distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > reach:
            far += 1
            if far <= 12:
                problems.append("%s is %.1f um from the nearest cluster, over %.1f" % (name, distance, reach))
    if far > 12:
        problems.append("and %d more control registers over the reach" % (far - 12))
    if not registers:
        problems.append("no control register found in %s" % " ".join(units))

    # Figures
    print("clusters:   " + ", ".join("%s %d" % (region, by_region[region]) for region in sorted(expected_clusters)))
    for region in sorted(expected_clusters):
        cells = sorted((master, count) for (where, master), count in found.items() if where == region)
        print("%-6s      %s" % (region, ", ".join("%s %d" % (master.split("_ASAP7")[0], count)
                                                  for master, count in cells)))
    print("spares:     %d cells, %.1f um2" % (len(spares), area))
    if arguments.used:
        functions_used = collections.Counter(entry[2] for entry in used.values())
        print("used:       %d taken by the ECO map (%s), %d unused" % (
            len(used), ", ".join("%s %d" % item for item in sorted(functions_used.items())), len(spares) - len(used)))
    print("registers:  %d control registers, worst %.1f um (%s to cluster %s), reach %.1f um"
          % (len(registers), worst[0], worst[1], worst[2], reach))

    figure = ("%d spares in %d clusters (%s), %.1f um2, %d control registers within %.1f um of a cluster, "
              "worst %.1f um" % (len(spares), len(centres),
                                 ", ".join("%s %d" % (region, by_region[region]) for region in sorted(by_region)),
                                 area, len(registers) - far, reach, worst[0]))
    if arguments.used:
        figure += ", %d taken by the ECO map" % len(used)
    if problems:
        for problem in problems[:40]:
            print("      %s" % problem)
        if len(problems) > 40:
            print("      and %d more" % (len(problems) - 40))
        print("FAIL  spares: %s" % figure)
        return 1
    print("pass  spares: %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
