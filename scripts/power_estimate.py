#!/usr/bin/env python3
# ============================================================================
# power_estimate.py
# Power estimate by group, and its calibration
# ============================================================================

import argparse
import csv
import json
import math
import os
import sys
import tomllib

GROUPS = (("clock network", "Clock", "clock_power_mw"),
          ("sequential", "Sequential", "sequential_power_mw"),
          ("combinational", "Combinational", "combinational_power_mw"))


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error.msg}, line {error.lineno})")


def read_source(path):
    source = {}
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition("\t")
                source[key] = value
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    for key in ("database", "parasitics", "macros"):
        if key not in source:
            raise ReadError(f"{path}: no {key} line")
    return source


def read_groups(base):
    """Groups of the estimate in mW, the source lines and the SRAM count."""
    groups = read_json(base + ".json")
    figures = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        try:
            figures[name] = {part: float(groups[name][part]) * 1e3
                             for part in ("internal", "switching", "leakage", "total")}
        except (KeyError, TypeError, ValueError):
            raise ReadError(f"{base}.json: no figures for the group {name}")
    source = read_source(base + "_source.txt")
    master, _, count = source["macros"].partition(" ")
    try:
        count = int(count)
    except ValueError:
        raise ReadError(f"{base}_source.txt: cannot read the macro count '{source['macros']}'")
    return figures, source, master, count


def sram_estimate(limits_path, master, count):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise ReadError(f"{limits_path}: {error.strerror}")
    try:
        each = float(limits["power"]["macro_mw"][master])
    except (KeyError, TypeError, ValueError):
        raise ReadError(f"{limits_path}: no [power] macro_mw.{master}")
    return each * count


def cells_of(figures):
    return sum(figures[key]["total"] for _, key, _ in GROUPS)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary(arguments):
    figures, source, master, count = read_groups(arguments.estimate)
    extra = sram_estimate(arguments.limits, master, count)
    cells = cells_of(figures)
    total = figures["Total"]["total"] + extra
    lines = [f"power estimate of {arguments.stage} at {arguments.grade}, {source['parasitics']} parasitics"]
    for label, key, _ in GROUPS:
        lines.append(f"  {label:<26} {figures[key]['total']:8.3f} mW")
    lines.append(f"  {'standard cells':<26} {cells:8.3f} mW")
    lines.append(f"  {'SRAMs, Liberty':<26} {figures['Macro']['total']:8.3f} mW")
    lines.append(f"  {'SRAMs, limits estimate':<26} {extra:8.3f} mW ({count} x {extra / count:.3f})")
    lines.append(f"  {'total as signed off':<26} {total:8.3f} mW")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


# ----------------------------------------------------------------------------
# Calibration against a sign-off run
# ----------------------------------------------------------------------------

def read_signoff_instances(path):
    powers = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or "total_w" not in reader.fieldnames:
                raise ReadError(f"{path}: no total_w column")
            for row in reader:
                try:
                    powers[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e3
                except (TypeError, ValueError):
                    raise ReadError(f"{path}:{reader.line_num}: cannot read the power of {row['instance']}")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    return powers


def compare(arguments):
    figures, source, master, count = read_groups(arguments.estimate)
    report = read_json(os.path.join(arguments.signoff, "report.json"))
    try:
        signed = {key: float(report["figures"][key])
                  for key in ("power_mw", "macro_power_mw") + tuple(field for _, _, field in GROUPS)}
    except (KeyError, TypeError, ValueError):
        raise ReadError(f"{arguments.signoff}/report.json: no power figures")

    rows = []
    for label, key, field in GROUPS:
        rows.append((label, figures[key]["total"], signed[field]))
    rows.append(("standard cells", cells_of(figures), sum(signed[field] for _, _, field in GROUPS)))
    extra = sram_estimate(arguments.limits, master, count)
    rows.append(("SRAMs, Liberty", figures["Macro"]["total"], signed["macro_power_mw"] - extra))
    rows.append(("total as signed off", figures["Total"]["total"] + extra, signed["power_mw"]))

    print(f"estimate {arguments.estimate} ({source['parasitics']} parasitics)")
    print(f"sign-off {arguments.signoff}")
    print(f"  {'group':<22} {'estimate':>10} {'sign-off':>10} {'difference':>12}")
    failed = []
    for label, estimate, signoff in rows:
        difference = 100.0 * (estimate - signoff) / signoff if signoff else math.inf
        print(f"  {label:<22} {estimate:8.3f} mW {signoff:7.3f} mW {difference:+10.2f} %")
        if abs(difference) > arguments.tolerance:
            failed.append(f"{label} {difference:+.2f} %")

    mine = {entry["name"].replace("\\", ""): float(entry["total"]) * 1e3
            for entry in read_json(arguments.estimate + "_instances.json")}
    theirs = read_signoff_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    only_mine = len(set(mine) - set(theirs))
    only_theirs = len(set(theirs) - set(mine))
    common = set(mine) & set(theirs)
    absolute = sum(abs(mine[name] - theirs[name]) for name in common)
    print(f"  instances: {len(common)} in both, {only_mine} only in the estimate, {only_theirs} only in sign-off")
    print(f"  sum of the differences of each instance: {absolute:.3f} mW")
    worst = sorted(common, key=lambda name: -abs(mine[name] - theirs[name]))[:5]
    for name in worst:
        print(f"    {name}: {mine[name] * 1e3:.2f} uW against {theirs[name] * 1e3:.2f} uW")
    if only_mine or only_theirs:
        failed.append("the instances differ")

    if failed:
        print(f"FAIL  power estimate off sign-off by more than {arguments.tolerance} %: {', '.join(failed)}")
        return 1
    print(f"pass  power estimate within {arguments.tolerance} % of sign-off in every group")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("summary")
    command.add_argument("--estimate", required=True, help="report base of power.tcl")
    command.add_argument("--limits", required=True)
    command.add_argument("--stage", required=True)
    command.add_argument("--grade", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--estimate", required=True, help="report base of power.tcl")
    command.add_argument("--limits", required=True)
    command.add_argument("--signoff", required=True, help="folder of a sign-off run")
    command.add_argument("--tolerance", type=float, default=4.0, help="percent, for each group")

    arguments = parser.parse_args()
    try:
        return summary(arguments) if arguments.command == "summary" else compare(arguments)
    except ReadError as error:
        print(f"power_estimate: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
