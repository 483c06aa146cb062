#!/usr/bin/env python3
# ============================================================================
# placed_classes.py
# Placed timing by path class, grades side by side
# ============================================================================

import argparse
import os
import sys
import textwrap

from worst_paths import CLASSES, OTHER, classify

SIDES = ("setup", "hold")


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Timing lines
# ----------------------------------------------------------------------------

def read_counts(path, number, fields):
    if len(fields) != 6:
        raise ReadError(f"{path}:{number}: cannot read end line")
    try:
        return [int(field) for field in fields[1:]]
    except ValueError:
        raise ReadError(f"{path}:{number}: end line holds a count that is no number")


def read_timing(path):
    """Worst path per endpoint and side, register clocks and the file's own counts."""
    paths = {side: {} for side in SIDES}
    clock_of = {}
    unconstrained = set()
    source = None
    counts = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.endswith("\n"):
                raise ReadError(f"{path}:{number}: last line has no line end, the file is cut short")
            fields = line[:-1].split("\t")
            kind = fields[0]
            if counts is not None:
                raise ReadError(f"{path}:{number}: line after the end line")
            if number == 1:
                if kind != "source" or len(fields) != 3:
                    raise ReadError(f"{path}:1: no source line, so not a placed timing file")
                source = {"database": fields[1], "sdc": fields[2]}
            elif kind == "register":
                if len(fields) != 3 or not fields[1] or not fields[2]:
                    raise ReadError(f"{path}:{number}: cannot read register line")
                clock_of[fields[1]] = fields[2]
            elif kind in SIDES:
                if len(fields) != 6 or not all(fields[2:]):
                    raise ReadError(f"{path}:{number}: cannot read {kind} line")
                side, slack, start, end, launch, capture = fields
                try:
                    slack = float(slack)
                except ValueError:
                    raise ReadError(f"{path}:{number}: slack {slack!r} is no number")
                if end in paths[side]:
                    raise ReadError(f"{path}:{number}: second {side} line for {end}")
                paths[side][end] = {"slack": slack, "start": start, "end": end,
                                    "launch": launch, "capture": capture}
            elif kind == "unconstrained":
                if len(fields) != 2 or not fields[1]:
                    raise ReadError(f"{path}:{number}: cannot read unconstrained line")
                unconstrained.add(fields[1])
            elif kind == "end":
                counts = read_counts(path, number, fields)
            else:
                raise ReadError(f"{path}:{number}: unknown line kind {kind!r}")
    if source is None:
        raise ReadError(f"{path}: empty file")
    if counts is None:
        raise ReadError(f"{path}: no end line, the file is cut short")

    # counts against the lines read
    endpoints, setup, hold, loose, registers = counts
    found = (len(paths["setup"]), len(paths["hold"]), len(unconstrained), len(clock_of))
    if found != (setup, hold, loose, registers):
        raise ReadError(f"{path}: end line counts {setup} setup, {hold} hold, {loose} unconstrained "
                        f"and {registers} registers, the file holds {found[0]}, {found[1]}, "
                        f"{found[2]} and {found[3]}")
    if setup + loose != endpoints:
        raise ReadError(f"{path}: {setup} setup and {loose} unconstrained endpoints are not the "
                        f"{endpoints} timing endpoints")
    if unconstrained & set(paths["setup"]):
        raise ReadError(f"{path}: an endpoint is both timed and unconstrained")
    if not paths["setup"] or not paths["hold"] or not clock_of:
        raise ReadError(f"{path}: no setup, hold or register lines")
    return {"source": source, "paths": paths, "clock_of": clock_of,
            "endpoints": endpoints, "unconstrained": len(unconstrained)}


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def class_worst(timing):
    """Per class and side: worst path and endpoint count."""
    result = {side: {} for side in SIDES}
    for side in SIDES:
        for entry in timing["paths"][side].values():
            rule = classify(entry["start"], entry["end"], timing["clock_of"])
            found = result[side].setdefault(rule["name"], {"worst": entry, "count": 0})
            found["count"] += 1
            if entry["slack"] < found["worst"]["slack"]:
                found["worst"] = entry
    return result


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def ps(value):
    return f"{value:+.1f}"


def table_lines(header_groups, header, rows):
    widths = [len(name) for name in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]

    # grade labels span their columns
    spans = []
    column = 0
    for label, span in header_groups:
        spanned = sum(widths[column:column + span]) + span - 1
        if len(label) > spanned:
            widths[column + span - 1] += len(label) - spanned
        spans.append((column, span))
        column += span
    group_widths = [sum(widths[first:first + span]) + span - 1 for first, span in spans]

    def line(cells, sizes):
        return " ".join(cell.ljust(size) for cell, size in zip(cells, sizes)).rstrip()

    border = " ".join("=" * width for width in widths)
    lines = [border,
             line([label for label, _ in header_groups], group_widths),
             " ".join("-" * width for width in group_widths),
             line(header, widths),
             border]
    lines += [line(row, widths) for row in rows]
    lines.append(border)
    return lines


def write_table(grades, out):
    class_order = [rule["name"] for rule in CLASSES] + [OTHER["name"]]
    results = [class_worst(timing) for _, timing in grades]
    used = [name for name in class_order
            if any(name in result[side] for result in results for side in SIDES)]

    header_groups = [("Grade", 1)] + [(label, 5) for label, _ in grades]
    header = ["Class"] + ["Setup", "Endpoints", "Hold", "Worst setup start", "Worst setup end"] * len(grades)
    rows = []
    for name in used:
        row = [name]
        for result in results:
            setup = result["setup"].get(name)
            hold = result["hold"].get(name)
            if setup:
                row += [ps(setup["worst"]["slack"]), str(setup["count"])]
            else:
                row += ["none", "0"]
            row.append(ps(hold["worst"]["slack"]) if hold else "none")
            if setup:
                row += [f"``{setup['worst']['start']}``", f"``{setup['worst']['end']}``"]
            else:
                row += ["", ""]
        rows.append(row)

    text = [textwrap.fill("The worst setup slack at the slow corner and hold slack at the fast "
                          "corner of each class are listed below, in ps, with the number of "
                          "endpoints whose worst setup path falls in the class and that path's "
                          "startpoint and endpoint.", 78),
            ""]
    text += table_lines(header_groups, header, rows)
    text.append("")
    for label, timing in grades:
        source = timing["source"]
        text.append(textwrap.fill(
            f"At {label}, ``{source['database']}`` was timed with ``{source['sdc']}``: "
            f"{timing['endpoints']} endpoints, {len(timing['paths']['setup'])} with a setup path, "
            f"{len(timing['paths']['hold'])} with a hold path and {timing['unconstrained']} "
            f"unconstrained.", 78, break_long_words=False, break_on_hyphens=False))
        text.append("")
    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    return results


def main():
    parser = argparse.ArgumentParser(description="Class table of placed timing at several grades.")
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("LABEL", "TSV"),
                        help="grade label and its timing lines from flow/placed_timing.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    arguments = parser.parse_args()

    grades = [(label, read_timing(path)) for label, path in arguments.grade]
    results = write_table(grades, arguments.out)
    for (label, timing), result in zip(grades, results):
        worst = {side: min(timing["paths"][side].values(), key=lambda entry: entry["slack"])
                 for side in SIDES}
        print(f"{label}: setup {ps(worst['setup']['slack'])} ps, hold {ps(worst['hold']['slack'])} ps, "
              f"{len(result['setup'])} setup classes, {timing['endpoints']} endpoints")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError) as error:
        print(f"placed_classes: error: {error}", file=sys.stderr)
        sys.exit(1)
