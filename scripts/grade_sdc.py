#!/usr/bin/env python3
# =============================================================================
# grade_sdc.py    A grade's constraints from its sign-off limits
# =============================================================================
"""Write one mode's SDC of a speed grade from a template and the grade's limits.

Every figure of a clock, a port budget, a drive, a load and a set_max_delay
bound comes from the limits file: the core_clk period and uncertainties, the
ring_clk and shift clocks, the ingress (s_axis_*) and egress (m_axis_*)
budgets, given in ns or as a share of the period, the ring port budgets and
max_delay_ns. The template names each figure as @NAME@; a name that the
limits do not give, or a template word left unreplaced, stops the script.

    grade_sdc.py --limits signoff/rs_encoder_1200.limits.toml \
        --template constraints/func.sdc.in --out constraints/rs_encoder_1200_func.sdc
"""

import argparse
import fnmatch
import re
import sys
import tomllib


def fail(message):
    print(f"grade_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def ps(value_ns):
    """A time in ps as the SDC writes it: no trailing zeros, at most 3 decimals."""
    text = f"{value_ns * 1000.0:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def clock(limits, name, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(name, entry["name"]) \
                and entry["name"] == name:
            return entry
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    fail(f"no clock entry for {name} in mode {mode}")


def port(limits, name, mode):
    for entry in limits.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and entry["name"] == name:
            return entry
    fail(f"no port entry {name} in mode {mode}")


def budget(entry, direction, period_ns):
    """[min, max] in ns of a port entry's input or output budget."""
    if f"{direction}_ns" in entry:
        return entry[f"{direction}_ns"]
    if f"{direction}_pct" in entry:
        return [pct / 100.0 * period_ns for pct in entry[f"{direction}_pct"]]
    fail(f"port {entry['name']} gives no {direction} budget")


def figures(limits, mode):
    values = {}
    timing = limits.get("timing", {})
    if "max_delay_ns" not in timing:
        fail("the limits give no max_delay_ns")
    values["MAX_DELAY"] = ps(timing["max_delay_ns"])
    drive = [p for p in timing.get("port", []) if p["name"] == "*" and "modes" not in p]
    if len(drive) != 1:
        fail("the limits give no single drive and load entry for every port")
    values["DRIVER"] = drive[0]["driver"]
    values["LOAD"] = f"{drive[0]['load_ff']:g}"
    if mode == "func":
        core = clock(limits, "core_clk", "func")
        ring = clock(limits, "ring_clk", "func")
        values["CORE_PERIOD"] = ps(core["period_ns"])
        values["CORE_SETUP_UNCERTAINTY"] = ps(core["uncertainty_ns"][1])
        values["CORE_HOLD_UNCERTAINTY"] = ps(core["uncertainty_ns"][0])
        values["RING_PERIOD"] = ps(ring["period_ns"])
        values["RING_SETUP_UNCERTAINTY"] = ps(ring["uncertainty_ns"][1])
        values["RING_HOLD_UNCERTAINTY"] = ps(ring["uncertainty_ns"][0])
        for key, name in (("INGRESS", "s_axis_*"), ("EGRESS", "m_axis_*")):
            entry = port(limits, name, "func")
            for direction in ("input", "output"):
                low, high = budget(entry, direction, core["period_ns"])
                values[f"{key}_{direction.upper()}_MIN"] = ps(low)
                values[f"{key}_{direction.upper()}_MAX"] = ps(high)
        values["RING_INPUT_MIN"], values["RING_INPUT_MAX"] = \
            map(ps, budget(port(limits, "ring_in_*", "func"), "input", ring["period_ns"]))
        values["RING_OUTPUT_MIN"], values["RING_OUTPUT_MAX"] = \
            map(ps, budget(port(limits, "ring_out_*", "func"), "output", ring["period_ns"]))
    else:
        shift = clock(limits, "core_clk", mode)
        values["SHIFT_PERIOD"] = ps(shift["period_ns"])
        values["SHIFT_SETUP_UNCERTAINTY"] = ps(shift["uncertainty_ns"][1])
        values["SHIFT_HOLD_UNCERTAINTY"] = ps(shift["uncertainty_ns"][0])
        entry = port(limits, "*", mode)
        values["SHIFT_INPUT_MIN"], values["SHIFT_INPUT_MAX"] = map(ps, budget(entry, "input", shift["period_ns"]))
        values["SHIFT_OUTPUT_MIN"], values["SHIFT_OUTPUT_MAX"] = map(ps, budget(entry, "output", shift["period_ns"]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    values = figures(limits, args.mode)
    with open(args.template) as handle:
        text = handle.read()

    def replace(match):
        name = match.group(1)
        if name not in values:
            fail(f"{args.template}: @{name}@ is not a figure of the limits")
        return values[name]

    text = re.sub(r"@([A-Z_]+)@", replace, text)
    if "@" in text:
        fail(f"{args.template}: a placeholder was left: {text[text.index('@'):][:40]!r}")
    header = (f"# Generated by scripts/grade_sdc.py from {args.template} and {args.limits};\n"
              f"# edit those and run make sdc-grades, never this file.\n")
    with open(args.out, "w") as handle:
        handle.write(header + text)


if __name__ == "__main__":
    main()
