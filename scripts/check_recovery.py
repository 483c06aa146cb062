#!/usr/bin/env python3
# ============================================================================
# check_recovery.py
# Margins kept by the power recovery stage
# ============================================================================

import argparse
import re
import sys

SLVT_LIMIT_PERCENT = 25.0
SCENE = re.compile(r"^(\S+) +setup wns +(\S+) tns +(\S+) +hold wns +(\S+) tns +(\S+)$")
CELLS = re.compile(r"^cells (\d+), cell area ([0-9.]+) um2, SLVT ([0-9.]+) %$")
COUNT = re.compile(r"^(router|antenna) violations +(\d+)$")
SETTING = re.compile(r"^set +(recover_\w+) +(\S+)")


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")


def read_summary(path):
    """Slacks by scene, and cells, area and SLVT share, of a stage summary."""
    scenes = {}
    cells = None
    for number, line in enumerate(read_lines(path), 1):
        match = SCENE.match(line)
        if match:
            try:
                scenes[match.group(1)] = {"setup": float(match.group(2)), "hold": float(match.group(4))}
            except ValueError:
                raise ReadError(f"{path}:{number}: slack is no number")
            continue
        match = CELLS.match(line)
        if match:
            cells = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
    for scene in ("slow", "fast"):
        if scene not in scenes:
            raise ReadError(f"{path}: no line for the scene {scene}")
    if cells is None:
        raise ReadError(f"{path}: no cell line")
    return scenes, cells


def read_counts(path):
    counts = {}
    for line in read_lines(path):
        match = COUNT.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    for kind in ("router", "antenna"):
        if kind not in counts:
            raise ReadError(f"{path}: no {kind} violation count")
    return counts


def read_floors(path):
    floors = {}
    for line in read_lines(path):
        match = SETTING.match(line)
        if match:
            floors[match.group(1)] = match.group(2)
    try:
        return float(floors["recover_setup_floor"]), float(floors["recover_hold_floor"])
    except (KeyError, ValueError):
        raise ReadError(f"{path}: no recover_setup_floor and recover_hold_floor")


def main():
    parser = argparse.ArgumentParser(description="Hold the recovered layout to the margins of the stage.")
    parser.add_argument("--before", required=True, help="summary of the routed stage")
    parser.add_argument("--after", required=True, help="summary of the recovery stage")
    parser.add_argument("--counts", required=True, help="violation counts of the recovery stage")
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    try:
        before, (cells_before, area_before, _) = read_summary(arguments.before)
        after, (cells_after, area_after, slvt) = read_summary(arguments.after)
        counts = read_counts(arguments.counts)
        setup_floor, hold_floor = read_floors(arguments.settings)
    except ReadError as error:
        print(f"FAIL  recovery: {error}")
        return 1

    setup = min(scene["setup"] for scene in after.values())
    hold = min(scene["hold"] for scene in after.values())
    print(f"setup wns {before['slow']['setup']:.2f} to {after['slow']['setup']:.2f} ps at slow, "
          f"least of all scenes {setup:.2f} ps (floor {setup_floor:.2f})")
    print(f"hold wns {before['fast']['hold']:.2f} to {after['fast']['hold']:.2f} ps at fast, "
          f"least of all scenes {hold:.2f} ps (floor {hold_floor:.2f})")
    print(f"cells {cells_before} to {cells_after}, area {area_before:.1f} to {area_after:.1f} um2, SLVT {slvt:.1f} %")

    problems = []
    if setup < setup_floor:
        problems.append(f"setup {setup:.2f} ps under {setup_floor:.2f}")
    if hold < hold_floor:
        problems.append(f"hold {hold:.2f} ps under {hold_floor:.2f}")
    if slvt > SLVT_LIMIT_PERCENT:
        problems.append(f"SLVT {slvt:.1f} % over {SLVT_LIMIT_PERCENT:.0f}")
    for kind, count in counts.items():
        if count > 0:
            problems.append(f"{count} {kind} violations")
    if problems:
        print(f"FAIL  recovery: {', '.join(problems)}")
        return 1
    print(f"pass  recovery: setup {setup:.2f} ps, hold {hold:.2f} ps, SLVT {slvt:.1f} %, no violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
