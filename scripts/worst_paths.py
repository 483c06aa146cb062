#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold paths of a sign-off run, by class
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
STAGE_SCRIPT = os.path.join(SCRIPT_DIR, "worst_paths.tcl")

# A class is within reach of failing when its worst slack is under this share
# of the main clock period, the same 3% that the setup uncertainty takes.
MARGIN_SHARE = 0.03

# Own and sign-off slacks are printed to 1 fs and 0.1 ps, so a difference
# below this is rounding.
AGREEMENT_PS = 0.05

STAGE_COUNT = 3


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

BANK = r"^gen_bank\[\d+\]\.u_bank\.u_sram/"
LANE = r"^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\."
TWIDDLE = r"^u_unit_\d+\.u_twiddle\."
RESET_SYNC = r"^u_(core|ring)_reset(_core|_ring)?\."

# Rules are tried in order on the startpoint and endpoint names, and the
# first that matches names the class. "crossing" matches when the two ends
# are registers of different clocks. Each class carries the next change for
# setup and for hold, printed when its worst slack is within the margin.
CLASSES = [
    {
        "name": "scan shift",
        "end": r"/SI$|^scan_out\[",
        "start_or": r"^scan_in\[",
        "setup": "Shift runs at 10 ns, so a tight scan path is the one-period bound on a "
                 "scan port, and a buffer near the chain's end flop would widen it.",
        "hold": "Only a clock-to-output and a short wire separate neighbouring flops of a "
                "chain, and a chain that steps between two clock-gate branches also sees "
                "their skew, so hold repair with a margin on the SI pins, or stitching that "
                "keeps each branch's flops together, would widen it.",
    },
    {
        "name": "scan enable",
        "start": r"^scan_en$",
        "setup": "The enable tree from scan_en would need another buffer level, since its "
                 "budget is half the test period.",
        "hold": "A delay cell after the scan_en port buffer would widen it.",
    },
    {
        "name": "reset port to synchronizer",
        "start": r"^(core|ring)_rst_n$",
        "setup": "The one-period bound from the reset port is tight, so the first stages of "
                 "the four synchronizers would move nearer the reset pins.",
        "hold": "No change: the reset ports carry no hold check by constraint.",
    },
    {
        "name": "synchronized reset fanout",
        "start": RESET_SYNC,
        "end_or": RESET_SYNC,
        "setup": "The synchronized reset would need a buffer tree of its own, or a "
                 "register copy near the far loads.",
        "hold": "A delay cell on the synchronized reset to the nearest loads would widen it.",
    },
    {
        "name": "clock-domain crossing",
        "crossing": True,
        "setup": "The set_max_delay bound of one core_clk period is the limit here, and it is "
                 "tighter than the two held cycles need; placing the ring node's request "
                 "registers next to u_regs would also widen it.",
        "hold": "No change: crossings carry no hold check by constraint.",
    },
    {
        "name": "ingress port",
        "start": r"^s_axis_",
        "end_or": r"^s_axis_",
        "setup": "The input budget leaves little for the port buffer and the wire to the beat "
                 "queue, so the queue's first register would move nearer the left edge.",
        "hold": "The inputs' minimum delay of 0 leaves only the port buffer and wire, so a "
                "delay cell at the worst inputs, or a hold margin for the ports in repair, "
                "would widen it.",
    },
    {
        "name": "egress port",
        "start": r"^m_axis_",
        "end_or": r"^m_axis_",
        "setup": "m_axis_tready fans out to every skid register, so a buffer tree from the "
                 "port placed at the skid's centre would widen it.",
        "hold": "A delay cell after the m_axis_tready port buffer, ahead of its fanout, "
                "would widen it.",
    },
    {
        "name": "ring port",
        "start": r"^ring_(in|out)_",
        "end_or": r"^ring_(in|out)_",
        "setup": "A buffer at the ring pins would widen it.",
        "hold": "A delay cell at the ring pins would widen it.",
    },
    {
        "name": "SRAM read to the lanes",
        "start": BANK,
        "end": LANE,
        "setup": "The read bus across the band carries the SRAM's derated clock-to-output, so "
                 "a repeater on the longest bank buses, or the spare register stage of the "
                 "pipeline, would widen it.",
        "hold": "A delay cell on the bus at the operand register would widen it.",
    },
    {
        "name": "SRAM read to egress",
        "start": BANK,
        "end": r"^u_egress\.",
        "setup": "The fifth read port's bus runs from the far bank to the lower arm, so a "
                 "repeater on it, or the spare register stage, would widen it.",
        "hold": "A delay cell at the egress buffer's input would widen it.",
    },
    {
        "name": "read crossbar select",
        "start": r"^u_read_xbar\.",
        "setup": "The select fans out to 256 multiplexers a port, so a copy of the select "
                 "register for each half of the band would widen it.",
        "hold": "A delay cell on the select would widen it.",
    },
    {
        "name": "twiddle broadcast",
        "start": TWIDDLE + r"matrix_q",
        "end": LANE + r"product_q",
        "setup": "The matrix reaches every lane's AND level across the band, so a buffer "
                 "tree on the matrix bits placed by lane would widen it.",
        "hold": "A delay cell on the matrix bits to the nearest lanes would widen it.",
    },
    {
        "name": "twiddle read and expansion",
        "end": TWIDDLE,
        "setup": "The skew table read and the matrix expansion share one cycle, so the "
                 "twiddle register would move nearer the skew table.",
        "hold": "A delay cell ahead of the twiddle register would widen it.",
    },
    {
        "name": "multiplier XOR tree",
        "end": LANE + r"product_q",
        "setup": "The pre-XOR, AND level and four XOR levels sit in one cycle, so faster "
                 "cells on the XOR tree, or the unit control placed by lane, would widen it.",
        "hold": "A delay cell ahead of the product register would widen it.",
    },
    {
        "name": "operand capture",
        "end": LANE + r"operand_[abx]_q",
        "setup": "The ingress pair and the unit's control reach all lanes, so a buffer tree "
                 "placed by lane would widen it.",
        "hold": "A delay cell ahead of the operand register would widen it.",
    },
    {
        "name": "butterfly and accumulation",
        "end": LANE,
        "setup": "Faster cells on the butterfly XOR and the accumulate select would widen it.",
        "hold": "The edge-2 registers copy the operands with no logic between (pa takes "
                "op_a), so a delay cell on those copies would widen it.",
    },
    {
        "name": "write crossbar",
        "end": r"^u_write_xbar\.",
        "setup": "The write crossbar and the bus to the bank share one cycle, so the bank "
                 "write registers would move nearer their banks.",
        "hold": "A delay cell ahead of the bank write registers would widen it.",
    },
    {
        "name": "SRAM write and address",
        "end": BANK,
        "setup": "A repeater on the write bus to the SRAM pins would widen it.",
        "hold": "A delay cell ahead of the SRAM's write data and address pins would widen it.",
    },
    {
        "name": "scheduler issue",
        "end": r"^u_scheduler\.",
        "setup": "The issue decision is one cycle of deep logic from the age order and the "
                 "column code, so a useful-skew buffer on the capture registers' leaf clock, "
                 "or faster cells on the age order's fanout, would widen it.",
        "hold": "A delay cell ahead of the scheduler's issue registers would widen it.",
    },
    {
        "name": "clock gate enables",
        "end": r"/ENA$",
        "setup": "The gate would move nearer its enable's logic, or a copy of the enable "
                 "register would sit at the gate.",
        "hold": "A delay cell ahead of the gate's enable would widen it.",
    },
    {
        "name": "registers and counters",
        "end": r"^u_regs\.",
        "setup": "Faster cells on the counters' carry would widen it.",
        "hold": "A delay cell ahead of the counters would widen it.",
    },
    {
        "name": "skew table",
        "end": r"^u_skew_table\.",
        "setup": "The table's write decode would move nearer its 57 entries.",
        "hold": "A delay cell ahead of the table's entries would widen it.",
    },
    {
        "name": "read select issue",
        "end": r"^u_read_xbar\.",
        "setup": "The select registers would move nearer the scheduler.",
        "hold": "A delay cell ahead of the select registers would widen it.",
    },
    {
        "name": "unit control",
        "end": r"^u_unit_\d+\.\w+_e\d_q",
        "setup": "The unit's control registers would move nearer the scheduler.",
        "hold": "A delay cell ahead of the unit's control registers would widen it.",
    },
    {
        "name": "ingress logic",
        "end": r"^u_ingress\.",
        "setup": "Faster cells on the beat queue's column and shard tracking would widen it.",
        "hold": "A delay cell between the ingress registers that copy one another would "
                "widen it.",
    },
    {
        "name": "egress logic",
        "end": r"^u_egress\.",
        "setup": "Faster cells on the skid's select would widen it.",
        "hold": "A delay cell between the egress registers that copy one another would "
                "widen it.",
    },
    {
        "name": "ring node",
        "end": r"^u_ring\.",
        "setup": "Faster cells on the flit decode would widen it.",
        "hold": "A delay cell ahead of the ring node's registers would widen it.",
    },
]
OTHER = {"name": "other", "setup": "", "hold": ""}


def instance_of(point):
    return point.rsplit("/", 1)[0] if "/" in point else None


def classify(start, end, clock_of):
    for rule in CLASSES:
        if rule.get("crossing"):
            start_clock = clock_of.get(instance_of(start))
            end_clock = clock_of.get(instance_of(end))
            if start_clock and end_clock and start_clock != end_clock:
                return rule
            continue
        start_hit = "start" not in rule or re.search(rule["start"], start)
        end_hit = "end" not in rule or re.search(rule["end"], end)
        if start_hit and end_hit:
            return rule
        if "start_or" in rule and re.search(rule["start_or"], start):
            return rule
        if "end_or" in rule and re.search(rule["end_or"], end):
            return rule
    return OTHER


# ----------------------------------------------------------------------------
# Sign-off data
# ----------------------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing {path}")
    return path


def read_sta_tsv(path):
    """Worst slack per endpoint and side, the register clocks and the worst lines."""
    slacks = {"max": {}, "min": {}}
    clock_of = {}
    worst = {}
    ended = False
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise ReadError(f"{path}:{number}: line after the end line")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise ReadError(f"{path}:{number}: cannot read slack line")
                side, role, is_port, value, end, start = fields[1:]
                try:
                    value = float(value)
                except ValueError:
                    raise ReadError(f"{path}:{number}: slack {value!r} is no number")
                known = slacks[side].get(end)
                if known is None or value < known["slack"]:
                    slacks[side][end] = {"slack": value, "start": start, "end": end,
                                         "role": role, "port": is_port == "1",
                                         "start_port": "/" not in start}
            elif kind == "sink":
                if len(fields) != 4:
                    raise ReadError(f"{path}:{number}: cannot read sink line")
                clock_of[instance_of(fields[2])] = fields[1]
            elif kind == "worst":
                if len(fields) != 3:
                    raise ReadError(f"{path}:{number}: cannot read worst line")
                worst[fields[1]] = float(fields[2])
            elif kind == "end":
                ended = True
    if not ended:
        raise ReadError(f"{path}: no end line, the file is cut short")
    for side in ("max", "min"):
        if not slacks[side]:
            raise ReadError(f"{path}: no {side} slack lines")
        if side not in worst:
            raise ReadError(f"{path}: no worst {side} line")
        least = min(entry["slack"] for entry in slacks[side].values())
        if abs(least - worst[side]) > 1e-6:
            raise ReadError(f"{path}: least {side} slack {least} differs from its worst line "
                            f"{worst[side]}")
    if not clock_of:
        raise ReadError(f"{path}: no sink lines, so no register clocks")
    return slacks, clock_of


REPORT_START = re.compile(r"^Startpoint: (\S+)")
REPORT_END = re.compile(r"^Endpoint: (\S+)")
REPORT_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_path_report(path):
    """(start, end) instance or port names to slack in ns, from report_checks text."""
    found = {}
    start = end = None
    with open(need_file(path)) as handle:
        for line in handle:
            match = REPORT_START.match(line)
            if match:
                start, end = match.group(1), None
                continue
            match = REPORT_END.match(line)
            if match:
                end = match.group(1)
                continue
            match = REPORT_SLACK.match(line)
            if match:
                if start is None or end is None:
                    raise ReadError(f"{path}: slack without its start and end point")
                found.setdefault((start, end), float(match.group(1)))
                start = end = None
    if not found:
        raise ReadError(f"{path}: no path with a slack")
    if start is not None:
        raise ReadError(f"{path}: the last path has no slack, the file is cut short")
    return found


SIGNOFF_SETTING = re.compile(r"^set ::so::(\w+) (.*)$")


def read_signoff_session(path):
    """The Liberty files, SPEF and folder that the sign-off's timing session used."""
    settings = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = SIGNOFF_SETTING.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    for key in ("libs", "spef", "here"):
        if key not in settings:
            raise ReadError(f"{path}: no ::so::{key} setting")
    libraries = re.findall(r'"([^"]+)"', settings["libs"])
    if not libraries:
        raise ReadError(f"{path}: no Liberty files in ::so::libs")
    return {"libraries": libraries, "spef": settings["spef"].strip('"'),
            "here": settings["here"].strip('"')}


REFERENCE_PIN = re.compile(r"get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def reference_pins(path):
    pins = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = REFERENCE_PIN.search(line)
            if match:
                pins.setdefault(match.group(1), set()).add(match.group(2))
    return {clock: sorted(found) for clock, found in pins.items()}


# ----------------------------------------------------------------------------
# Own session
# ----------------------------------------------------------------------------

ROW = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)"
                 r"\s+\(([^)]*)\)\s*$")
PLAIN_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
TOTAL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+([a-z][a-z ]+?)\s*$")


def parse_own_path(text, start, end):
    lines = text.splitlines()
    start_seen = end_seen = None
    rows = []
    slack = None
    for line in lines:
        match = REPORT_START.match(line)
        if match:
            start_seen = match.group(1)
        match = REPORT_END.match(line)
        if match:
            end_seen = match.group(1)
        match = REPORT_SLACK.match(line)
        if match:
            slack = float(match.group(1))
        match = ROW.match(line)
        if match:
            fanout, _, _, delay, time, _, pin, cell = match.groups()
            rows.append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time),
                         "output": fanout is not None})
            continue
        match = PLAIN_ROW.match(line)
        if match:
            rows.append({"label": match.group(3), "delay": float(match.group(1)),
                         "time": float(match.group(2))})
            continue
        match = TOTAL_ROW.match(line)
        if match:
            rows.append({"label": match.group(2), "delay": 0.0, "time": float(match.group(1))})
    if "No paths found" in text or slack is None:
        raise ReadError(f"own session found no path from {start} to {end}")
    if start_seen not in (start, instance_of(start)) or end_seen not in (end, instance_of(end)):
        raise ReadError(f"own session timed {start_seen} to {end_seen}, not {start} to {end}")

    arrival_at = next((index for index, row in enumerate(rows)
                       if row.get("label") == "data arrival time"), None)
    if arrival_at is None:
        raise ReadError(f"own report of {start} to {end} has no data arrival time")
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:]
    first = next((index for index, row in enumerate(launch_rows) if row.get("pin") == start),
                 None)
    if first is None:
        raise ReadError(f"own report of {start} to {end} has no row for {start}")

    stages = []
    for index, row in enumerate(launch_rows[first:], first):
        if "pin" not in row:
            continue
        if row["output"] or index == first:
            label = f"{instance_of(row['pin']) or row['pin']} ({row['cell']})"
            kind = "cell"
        else:
            label = f"net to {row['pin']}"
            kind = "net"
        stages.append({"kind": kind, "label": label, "delay": row["delay"]})

    # clock latency at both ends
    def latency(section, before_pin):
        edge = next((row for row in section if row.get("label", "").startswith("clock ")
                     and row["label"].endswith("edge)")), None)
        pins = [row for row in section if "pin" in row]
        if edge is None or not pins:
            return None
        clock_row = pins[-1] if before_pin is None else before_pin
        return clock_row["time"] - edge["time"]

    launch_latency = None
    if first > 0 and "pin" in launch_rows[first - 1] and instance_of(start) is not None:
        launch_latency = latency(launch_rows[:first], launch_rows[first - 1])
    capture_clock_rows = []
    for row in capture_rows:
        if row.get("label") == "data required time":
            break
        capture_clock_rows.append(row)
    capture_latency = latency(capture_clock_rows, None) if instance_of(end) is not None else None
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency - launch_latency
    return {"slack": slack, "stages": stages, "skew": skew}


ARRIVAL = re.compile(r"\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)")


def run_session(args, mode, corner, session, sdc_files, paths, work):
    folder = os.path.join(work, mode, corner)
    os.makedirs(folder, exist_ok=True)
    path_list = os.path.join(folder, "paths.tsv")
    with open(path_list, "w") as handle:
        for side, start, end in paths:
            handle.write(f"{side}\t{start}\t{end}\n")
    report = os.path.join(folder, "paths.rpt")
    log = os.path.join(folder, "sta.log")
    environment = dict(os.environ,
                       WORST_LIBERTY="\n".join(session["libraries"]),
                       WORST_NETLIST=session["netlist"],
                       WORST_SPEF=session["spef"],
                       WORST_SDC="\n".join(sdc_files),
                       WORST_TOP=args.top,
                       WORST_PATH_LIST=path_list,
                       WORST_REFERENCE="\n".join(session["signoff_references"]),
                       WORST_REPORT=report)
    if os.path.exists(report):
        os.remove(report)
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", STAGE_SCRIPT]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, cwd=args.project, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise ReadError(f"own session {mode} {corner} timed out after {args.timeout} s, log {log}")
    if status != 0 or not os.path.isfile(report):
        raise ReadError(f"own session {mode} {corner} failed (exit {status}), log {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if errors:
        raise ReadError(f"own session {mode} {corner}: {errors[0]}, log {log}")

    with open(report) as handle:
        text = handle.read()
    if not text.rstrip().endswith("end_session"):
        raise ReadError(f"own session {mode} {corner}: {report} is cut short")
    blocks = re.findall(r"^path\t(\S+)\t(\S+)\t(\S+)\n(.*?)^end_path$", text, re.M | re.S)
    timed = {}
    for side, start, end, body in blocks:
        timed[(side, start, end)] = parse_own_path(body, start, end)
    for key in paths:
        if tuple(key) not in timed:
            raise ReadError(f"own session {mode} {corner}: no report for {key}")
    references = {}
    for clock, pin in re.findall(r"^own_reference\t(\S+)\t(\S+)$", text, re.M):
        references.setdefault(clock, set()).add(pin)
    arrivals = {}
    for pin, body in re.findall(r"^arrival\t(\S+)\n(.*?)^end_arrival$", text, re.M | re.S):
        found = ARRIVAL.findall(body)
        if found:
            clock, early, late = found[0]
            arrivals[pin] = (float(early), float(late))
    return {"paths": timed, "references": {clock: sorted(pins) for clock, pins in references.items()},
            "arrivals": arrivals, "log": log}


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def reference_shift(session, outcome, side):
    """Own less sign-off arrival at the core clock's reference pin, in ps."""
    position = 1 if side == "max" else 0
    shifts = []
    for clock, signoff_pins in session["signoff_reference_of"].items():
        for own_pin in outcome["references"].get(clock, []):
            for signoff_pin in signoff_pins:
                own = outcome["arrivals"].get(own_pin)
                signoff = outcome["arrivals"].get(signoff_pin)
                if own and signoff and own_pin != signoff_pin:
                    shifts.append(own[position] - signoff[position])
    return shifts[0] if len(shifts) == 1 else None


def arrival_text(arrival):
    early, late = arrival
    return f"{early:.2f} to {late:.2f}"


def mean_gap(own, signoff):
    return abs(sum(own) / 2 - sum(signoff) / 2)


def spoken_list(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def project_folder(path):
    """A run's folder as the project names it, from the checkout's root.

    A folder inside this checkout is named relative to it. One of another
    checkout (a clean clone, say) is named from its build folder on, which is
    where every run of the project writes.
    """
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(os.getcwd()))
    if not relative.startswith(".."):
        return relative
    parts = os.path.normpath(path).split(os.sep)
    if "build" in parts:
        return "/".join(parts[parts.index("build"):])
    return os.path.basename(os.path.normpath(path))


def literal(text):
    return f"``{text}``"


TABLE_MARK = "\x00"


def table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(TABLE_MARK + line for line in lines)


def wrapped(lines, width=76):
    """Fills prose lines to the width, leaving table lines as they are."""
    result = []
    for text in "\n".join(lines).split("\n"):
        if text.startswith(TABLE_MARK):
            result.append(text[len(TABLE_MARK):])
        elif text.startswith("* "):
            result += textwrap.wrap(text, width, subsequent_indent="  ", break_long_words=False,
                                    break_on_hyphens=False)
        elif len(text) > width and not text.startswith((" ", "=", "-")):
            result += textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False)
        else:
            result.append(text)
    return result


def ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def stage_text(stages):
    largest = sorted(stages, key=lambda stage: -stage["delay"])[:STAGE_COUNT]
    return ", ".join(f"{literal(stage['label'])} {stage['delay']:.1f}" for stage in largest)


def write_record(args, context):
    period_ps = context["period_ns"] * 1000
    margin_ps = MARGIN_SHARE * period_ps
    lines = []
    title = "Worst paths of the sign-off timing"
    lines += ["..", "   " + "=" * 76, f"   {os.path.basename(args.out)}",
              "   Ten worst setup and hold paths of a sign-off run, by class", "   " + "=" * 76, ""]
    lines += ["=" * (len(title) + 2), f" {title}", "=" * (len(title) + 2), ""]

    checks = context["checks_run"]
    if len(checks) == 1:
        run_text = f"in a run of its {checks[0]} check alone"
    else:
        run_text = f"in a run of the checks {', '.join(checks) or 'none'}"
    original = context["original_folder"]
    if os.path.realpath(args.signoff_dir) == os.path.realpath(original):
        source_text = f"the sign-off command's output in {literal(project_folder(args.signoff_dir))}"
    else:
        source_text = (f"{literal(project_folder(args.signoff_dir))}, a copy of the output that the "
                       f"sign-off command wrote to {literal(project_folder(original))}")
    lines.append(
        f"This record lists the paths of least slack in the sign-off timing of "
        f"{args.layout}. It is read from {source_text} {run_text} (verdict "
        f"{context['verdict']}). The sign-off timed the flat netlist {literal('layout/final.v')} "
        f"on the extracted parasitics of each corner ({literal('parasitics/CORNER.spef')}), with "
        f"propagated clocks and the constraints of each mode. Setup is read at "
        f"{args.setup_corner} and hold at {args.hold_corner}, in the modes "
        f"{spoken_list(context['modes'])}.")
    lines.append("")
    lines.append(
        f"The ten worst paths are the ten endpoints of least slack, one path each, whatever "
        f"their path group, so a set_max_delay path and a clocked path compete on slack alone. "
        f"An endpoint reached in two groups is counted once, at its least slack. Every slack "
        f"named sign-off is the sign-off's own figure from {literal('sta.tsv')}. The column own "
        f"is a second session of the timer (``sta``) on the same netlist, SPEF and Liberty "
        f"files as the sign-off's session of that mode and corner, with the project's SDC, and "
        f"the stage delays come from it, with every cell and every net as its own stage (in ps, "
        f"derates included). Skew is the capture clock's latency less the launch clock's on "
        f"the path, so a negative skew costs setup and helps hold. It is left blank where a "
        f"port or a bound that ignores clock latency ends the path.")
    lines.append("")

    section = 1
    lines += [heading(f"{section} Classes", "="), ""]
    lines.append(
        "Each endpoint's worst path is given a class by the first of the rules below that "
        "matches its startpoint and endpoint names. A crossing is a path between registers of "
        "different clocks, as the sign-off's clock arrivals give them. A path that no rule "
        "matches is listed as other.")
    lines.append("")
    rule_rows = []
    for rule in CLASSES:
        if rule.get("crossing"):
            text = "start and end registers on different clocks"
        else:
            parts = []
            if "start" in rule:
                parts.append(f"start {literal(rule['start'])}")
            if "end" in rule:
                parts.append(f"end {literal(rule['end'])}")
            text = " and ".join(parts)
            for key, word in (("start_or", "start"), ("end_or", "end")):
                if key in rule:
                    text += f", or {word} {literal(rule[key])}"
        rule_rows.append([rule["name"], text])
    lines += [table(["Class", "Rule"], rule_rows), ""]

    for mode in context["modes"]:
        section += 1
        data = context["results"][mode]
        lines += [heading(f"{section} Mode {mode}", "="), ""]
        subsection = 0
        for side, corner, word in (("max", args.setup_corner, "Setup"),
                                   ("min", args.hold_corner, "Hold")):
            subsection += 1
            lines += [heading(f"{section}.{subsection} {word} at {corner}", "-"), ""]
            listed = data["worst"][side]
            lines.append(f"The ten worst {word.lower()} endpoints of {mode} at {corner} are listed "
                         f"below, slacks and skew in ps.")
            lines.append("")
            rows = []
            for rank, entry in enumerate(listed, 1):
                own = entry["own"]
                rows.append([rank, literal(entry["end"]), literal(entry["start"]), entry["class"],
                             ps(entry["slack"]), f"{own['slack']:+.1f}",
                             "" if own["skew"] is None else f"{own['skew']:+.1f}"])
            lines += [table(["#", "Endpoint", "Startpoint", "Class", "Sign-off", "Own", "Skew"],
                            rows), ""]
            lines.append("The largest stages of each path, in ps, are listed below.")
            lines.append("")
            rows = [[rank, stage_text(entry["own"]["stages"])]
                    for rank, entry in enumerate(listed, 1)]
            lines += [table(["#", "Largest stages"], rows), ""]

        subsection += 1
        lines += [heading(f"{section}.{subsection} Classes in {mode}", "-"), ""]
        lines.append(
            f"The worst slack of each class over every endpoint of {mode} is listed below, in ps, "
            f"with the number of endpoints whose worst path falls in it. Setup is at "
            f"{args.setup_corner} and hold at {args.hold_corner}.")
        lines.append("")
        rows = []
        for name in context["class_order"]:
            setup = data["classes"]["max"].get(name)
            hold = data["classes"]["min"].get(name)
            if setup is None and hold is None:
                continue
            rows.append([name,
                         ps(setup["slack"]) if setup else "none",
                         setup["count"] if setup else 0,
                         ps(hold["slack"]) if hold else "none",
                         hold["count"] if hold else 0])
        lines += [table(["Class", "Setup", "Endpoints", "Hold", "Endpoints"], rows), ""]

        tight = []
        for side, word in (("max", "setup"), ("min", "hold")):
            for name in context["class_order"]:
                found = data["classes"][side].get(name)
                if found and found["slack"] * 1000 < margin_ps:
                    tight.append((side, word, name, found))
        lines.append(
            f"The classes below are within 3% of the {period_ps:.1f} ps period "
            f"({margin_ps:.1f} ps). Each is given with its worst path and the next change "
            f"that would widen it.")
        lines.append("")
        if not tight:
            lines += ["No class is within that margin.", ""]
        for side, word, name, found in tight:
            rule = next((rule for rule in CLASSES if rule["name"] == name), OTHER)
            own = found["own"]
            largest = sorted(own["stages"], key=lambda stage: -stage["delay"])[0]
            skew = "" if own["skew"] is None else f", skew {own['skew']:+.1f} ps"
            advice = rule[ "setup" if side == "max" else "hold"] or \
                "No rule covers these paths, so no change is proposed for them."
            lines.append(
                f"* {name}, {word} {ps(found['slack'])} ps, from {literal(found['start'])} to "
                f"{literal(found['end'])}. Its largest stage is {literal(largest['label'])} "
                f"({largest['delay']:.1f} ps){skew}. {advice}")
        lines.append("")

    section += 1
    lines += [heading(f"{section} Agreement of the two sessions", "="), ""]
    lines.append(
        f"Own slacks agree with the sign-off's where they differ by less than "
        f"{AGREEMENT_PS} ps, which is rounding. The paths that differ by more are listed "
        f"below, in ps.")
    lines.append("")
    rows = []
    for mode, corner, entry, difference, shift in context["differences"]:
        rows.append([mode, corner, literal(entry["end"]), literal(entry["start"]),
                     ps(entry["slack"]), f"{entry['own']['slack']:+.1f}", f"{difference:+.2f}",
                     "" if shift is None else f"{shift:+.2f}"])
    if rows:
        lines.append(
            "The last column is the shift of the reference pin's arrival between the two "
            "sessions (section below), early for hold and late for setup.")
        lines.append("")
        lines += [table(["Mode", "Corner", "Endpoint", "Startpoint", "Sign-off", "Own",
                         "Difference", "Shift"], rows), ""]
    else:
        lines += ["Every listed path agrees.", ""]
    rows = []
    for mode, corner, clock, own_pin, signoff_pin, own_at, signoff_at in context["references"]:
        rows.append([mode, corner, clock, literal(own_pin), arrival_text(own_at),
                     literal(signoff_pin), arrival_text(signoff_at),
                     f"{mean_gap(own_at, signoff_at):.3f}"])
    lines.append(
        "The port budgets count from a reference pin that the SDC's helper picks in each "
        "session, the register nearest the mean clock arrival. The pins of both sessions are "
        "listed below, with the early and late clock arrival at each in the own session and "
        "the gap between the two pins' mean arrivals, in ps. Setup paths from and to ports move with "
        "the late arrival and hold paths with the early one.")
    lines.append("")
    lines += [table(["Mode", "Corner", "Clock", "Own pin", "Arrival", "Sign-off pin", "Arrival",
                     "Mean gap"], rows), ""]
    lines += context["agreement_notes"]
    lines.append("")

    section += 1
    lines += [heading(f"{section} What this record does not cover", "="), ""]
    lines.append(
        f"Only setup at {args.setup_corner} and hold at {args.hold_corner} are read. Recovery, "
        f"removal, clock gating checks and pulse widths are in the sign-off's own reports and "
        f"are not classed here. A class's worst slack is that of the endpoints whose worst path "
        f"falls in it, so a class whose paths always end where another class is worse does not "
        f"show. Paths through the SRAM rest on its typical-only view with a 10% derate and are "
        f"estimates. The next changes are proposals and none has been tried.")
    lines.append("")
    text = "\n".join(wrapped(lines)).rstrip() + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run")
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--layout", required=True,
                        help="the layout that the sign-off timed, as the record names it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="signoff/rs_encoder.toml")
    parser.add_argument("--project", default=".")
    parser.add_argument("--top", default="rs_encoder")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--work", default="build/worst_paths")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.layout.strip():
        raise ReadError("name the layout that the sign-off timed (--layout)")

    # configuration and sign-off summary
    with open(need_file(os.path.join(args.project, args.config)), "rb") as handle:
        config = tomllib.load(handle)
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not modes:
        raise ReadError(f"{args.config}: no [[mode]] entries")
    with open(need_file(os.path.join(args.signoff_dir, "report.json"))) as handle:
        summary = json.load(handle)
    figures = summary.get("figures", {})
    if "period_ns" not in figures:
        raise ReadError("report.json has no period_ns figure")
    checks_run = [name for name in summary.get("checks", {})]

    # sign-off timing of each mode
    results = {}
    sessions = []
    original_folder = None
    for mode, sdc in modes:
        timing = os.path.join(args.signoff_dir, "timing", mode)
        if not os.path.isdir(timing):
            raise ReadError(f"no timing of mode {mode} in {timing}")
        data = {"worst": {}, "classes": {"max": {}, "min": {}}}
        for side, corner, report_name in (("max", args.setup_corner, "setup.rpt"),
                                          ("min", args.hold_corner, "hold.rpt")):
            folder = os.path.join(timing, corner)
            if not os.path.isdir(folder):
                raise ReadError(f"no corner {corner} of mode {mode} in {folder}")
            slacks, clock_of = read_sta_tsv(os.path.join(folder, "sta.tsv"))
            figure = f"{'setup' if side == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
            if figure not in figures:
                raise ReadError(f"report.json has no figure {figure}")
            least = min(entry["slack"] for entry in slacks[side].values())
            if abs(figures[figure] - least) > 1e-6:
                raise ReadError(f"report.json's {figure} {figures[figure]} differs from "
                                f"sta.tsv's least slack {least}")
            printed = read_path_report(os.path.join(folder, report_name))
            session = read_signoff_session(os.path.join(folder, "sta.tcl"))
            run_folder = session["here"]
            suffix = f"/timing/{mode}/{corner}"
            if not run_folder.endswith(suffix):
                raise ReadError(f"{folder}/sta.tcl: its folder {run_folder} does not end in {suffix}")
            run_root = run_folder[: -len(suffix)]
            original_folder = original_folder or run_root

            def local(path):
                if path.startswith(run_root + "/"):
                    path = os.path.join(args.signoff_dir, path[len(run_root) + 1:])
                return need_file(path)

            session = {
                "libraries": [local(path) for path in session["libraries"]],
                "spef": local(session["spef"]),
                "netlist": need_file(os.path.join(args.signoff_dir, "layout", "final.v")),
                "signoff_references": [pin for pins in
                                       reference_pins(os.path.join(folder, "effective.sdc")).values()
                                       for pin in pins],
                "signoff_reference_of": reference_pins(os.path.join(folder, "effective.sdc")),
            }

            ordered = sorted(slacks[side].values(), key=lambda entry: (entry["slack"], entry["end"]))
            if len(ordered) < args.count:
                raise ReadError(f"{mode} {corner}: only {len(ordered)} {side} endpoints")
            for entry in ordered:
                entry["class"] = classify(entry["start"], entry["end"], clock_of)["name"]
                entry["printed"] = printed.get((instance_of(entry["start"]) or entry["start"],
                                                instance_of(entry["end"]) or entry["end"]))
                known = data["classes"][side].get(entry["class"])
                if known is None:
                    data["classes"][side][entry["class"]] = dict(entry, count=1)
                else:
                    known["count"] += 1
            data["worst"][side] = ordered[: args.count]
            chosen = {(side, entry["start"], entry["end"]) for entry in data["worst"][side]}
            chosen |= {(side, entry["start"], entry["end"])
                       for entry in data["classes"][side].values()}
            sessions.append((mode, corner, side, session, [os.path.join(args.project, file)
                                                           for file in sdc], sorted(chosen)))
        results[mode] = data

    # own sessions, two at a time
    def launch(item):
        mode, corner, side, session, sdc_files, paths = item
        return run_session(args, mode, corner, session, sdc_files, paths, args.work)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(launch, sessions))

    differences = []
    compared_count = 0
    printed_count = 0
    reference_rows = []
    agreement_notes = []
    for (mode, corner, side, session, _, _), outcome in zip(sessions, outcomes):
        data = results[mode]
        for entry in data["worst"][side] + list(data["classes"][side].values()):
            entry["own"] = outcome["paths"][(side, entry["start"], entry["end"])]
        timed = {entry["end"]: entry for entry in data["worst"][side]}
        timed.update({entry["end"]: entry for entry in data["classes"][side].values()})
        compared_count += len(timed)
        shift = reference_shift(session, outcome, side)
        for entry in timed.values():
            difference = entry["own"]["slack"] - entry["slack"] * 1000
            if abs(difference) >= AGREEMENT_PS:
                differences.append((mode, corner, entry, difference, shift))
        for entry in data["worst"][side]:
            if entry["printed"] is not None and abs(entry["printed"] - entry["slack"]) < 0.00006:
                printed_count += 1
        for clock, signoff_pins in sorted(session["signoff_reference_of"].items()):
            own_pins = outcome["references"].get(clock, ["none"])
            for own_pin in own_pins:
                for signoff_pin in signoff_pins:
                    arrivals = outcome["arrivals"]
                    if own_pin not in arrivals or signoff_pin not in arrivals:
                        raise ReadError(f"own session {mode} {corner} gave no clock arrival at "
                                        f"a reference pin of {clock}")
                    reference_rows.append((mode, corner, clock, own_pin, signoff_pin,
                                           arrivals[own_pin], arrivals[signoff_pin]))
    ports = [item for item in differences if item[2]["start_port"] or item[2]["port"]]
    explained = [item for item in ports
                 if item[4] is not None and abs(abs(item[3]) - abs(item[4])) < AGREEMENT_PS]
    largest_gap = max([mean_gap(row[5], row[6]) for row in reference_rows if row[3] != row[4]],
                      default=0.0)
    if differences:
        agreement_notes.append(
            f"{len(differences)} of the {compared_count} paths timed in both sessions (the "
            f"listed paths and the worst of each class) differ, {len(ports)} of them from or to "
            f"a port. {len(explained)} of those differ by the shift of the reference "
            f"pin's arrival to within {AGREEMENT_PS} ps (early for hold, late for setup), so "
            f"their cause is the pick of the reference pin. The pins of the two sessions are at most {largest_gap:.3f} ps "
            f"apart in mean arrival, a near tie that the two sessions break differently (the "
            f"sign-off reads the layout database and the own session the Verilog netlist). "
            + (f"{len(differences) - len(explained)} differences are not explained by it, and "
               f"no cause was found for them here." if len(differences) > len(explained)
               else "No other difference remains."))
    else:
        agreement_notes.append(f"Every one of the {compared_count} paths timed in both sessions "
                               f"agrees within rounding.")
    listed_count = sum(len(results[mode]["worst"][side]) for mode in results for side in ("max", "min"))
    agreement_notes.append("")
    agreement_notes.append(
        f"{printed_count} of the {listed_count} listed paths are also among the five a path group "
        f"that the sign-off prints in its setup.rpt and hold.rpt, with the same slack there as in "
        f"its sta.tsv.")

    class_order = [rule["name"] for rule in CLASSES] + [OTHER["name"]]
    context = {"period_ns": figures["period_ns"], "modes": [mode for mode, _ in modes],
               "results": results, "class_order": class_order, "differences": differences,
               "references": reference_rows, "agreement_notes": agreement_notes,
               "checks_run": checks_run, "verdict": summary.get("verdict", "not given"),
               "original_folder": original_folder}
    write_record(args, context)

    for mode in context["modes"]:
        for side, word in (("max", "setup"), ("min", "hold")):
            worst = results[mode]["worst"][side][0]
            print(f"{mode} {word}: worst {ps(worst['slack'])} ps ({worst['class']}), "
                  f"{len(results[mode]['classes'][side])} classes")
    print(f"{len(differences)} of {compared_count} paths timed in both sessions differ from the "
          f"sign-off by {AGREEMENT_PS} ps or more")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        sys.exit(1)
