#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py
# Input folder and job file for eqcheck
# ============================================================================
"""Lay out one eqcheck run of a netlist against the RTL reference.

eqcheck refuses paths through symbolic links and inputs in its own working
folder, so everything is copied into FOLDER/inputs and the job names it
relatively. Output ports that only the netlist has rewired (the scan outputs)
are turned into plain wires in the copy of the netlist. Spare flops of the
layout's spare list are taken off the copy, once each is found tied low on
CLK, D, SI and SE with its output open. Any other flop without a clock stops
the job.
"""

import argparse
import os
import re
import shutil
from pathlib import Path


def strip_outputs(text, top, ports):
    """The netlist with the named outputs of the top module made into wires."""
    header = re.compile(rf"^(\s*module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", re.S | re.M)
    found = header.search(text)
    if not found:
        raise SystemExit(f"module {top} not found in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"ports {', '.join(missing)} not found on module {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    body_start = found.start()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(
            rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            raise SystemExit(f"no single output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


STATEMENT = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_0-9]+)\(\s*([^()]*?)\s*\)")


def take_off_spares(text, top, spare_list):
    """The netlist without the listed spare flops, after each is checked."""
    listed = set()
    for line in spare_list.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and fields[1].startswith(("SDF", "DFF")):
            listed.add(fields[0])

    found = re.search(rf"^\s*module\s+{re.escape(top)}\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise SystemExit(f"module {top} not found in the netlist")
    flops = {}
    tied = set()
    constant = set()
    for statement in found.group(1).split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("TIE"):
            constant.update(net for net in pins.values() if net)
            if master.startswith("TIELO"):
                tied.update(net for net in pins.values() if net)
        elif master.startswith(("SDF", "DFF")):
            flops[name.lstrip("\\").strip()] = (pins, statement)

    problems = []
    for name, (pins, statement) in sorted(flops.items()):
        clock = pins.get("CLK", "")
        unclocked = clock == "" or clock in constant or clock.startswith(("1'b", "0", "1"))
        if unclocked and name not in listed:
            problems.append(f"flop {name} has no clock and is not in the spare list")
    for name in sorted(listed):
        if name not in flops:
            problems.append(f"spare flop {name} is listed but not in the netlist")
            continue
        pins = flops[name][0]
        for pin in ("CLK", "D", "SI", "SE"):
            if pins.get(pin, "") not in tied:
                problems.append(f"spare flop {name}: {pin} is not on a tie-low cell")
        for pin in ("Q", "QN"):
            if pins.get(pin, ""):
                problems.append(f"spare flop {name}: {pin} drives {pins[pin]}")
    if problems:
        raise SystemExit("\n".join(problems))

    for name in listed:
        text = text.replace(flops[name][1] + ";", "", 1)
    print(f"{len(listed)} spare flops of {spare_list} are tied low on CLK, D, SI and SE with open outputs, "
          "and are taken off the copy of the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--lib", action="append", default=[], type=Path)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--spares", type=Path, help="spare list of the layout")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    netlist = options.netlist.read_text()
    if options.spares:
        netlist = take_off_spares(netlist, options.top, options.spares)

    folder = Path(os.path.realpath(options.folder))
    inputs = folder / "inputs"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)

    shutil.copyfile(options.reference, inputs / "ref.v")
    shutil.copyfile(f"{options.reference}.boxes", inputs / "ref.v.boxes")
    if options.remove_port:
        netlist = strip_outputs(netlist, options.top, options.remove_port)
    (inputs / "net.v").write_text(netlist)
    hints = []
    if options.stages:
        shutil.copytree(options.stages, inputs / "stages")
        hints = ["inputs/stages"]

    libraries = [os.path.realpath(lib) for lib in options.lib]
    held = (hold.split("=") for hold in options.hold)
    constants = ", ".join(f"{name}: {value}" for name, value in held)

    # With two clocks the glitch rule has to be off. Crossings are judged by
    # the sign-off crossing check instead.
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(options.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}" if constants else None,
        f"hints: {yaml_list(hints)}" if hints else None,
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(line for line in job if line) + "\n")


if __name__ == "__main__":
    main()
