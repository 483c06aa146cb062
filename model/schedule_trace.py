#!/usr/bin/env python3
# =============================================================================
# schedule_trace.py    Scheduler traces of the RTL against the model
# =============================================================================

import argparse
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule

# arguments of each event, after its cycle and kind
EVENT_ARGUMENTS = {"beat": 0, "pair": 2, "op": 3, "egress": 2, "parity": 1}

# stream gaps of a phase, by the cycle counted from the phase's start
TRAFFIC = {
    "free": (None, None),
    "gaps": (lambda cycle: cycle % 3 == 0, lambda cycle: cycle % 5 < 3),
}


class TraceError(Exception):
    pass


@dataclasses.dataclass
class Phase:
    k: int
    m: int
    columns: int
    traffic: str
    events: list = dataclasses.field(default_factory=list)

    @property
    def code(self):
        return "%d+%d" % (self.k, self.m)

    def first_context(self):
        return next(event[2] for event in self.events if event[1] == "pair")


# -----------------------------------------------------------------------------
# Simulator log
# -----------------------------------------------------------------------------

def parse_code(text, where):
    try:
        k, m = (int(part) for part in text.split("+"))
    except ValueError:
        raise TraceError("%s: code %r is not K+M" % (where, text))
    if (k, m) not in set(schedule.valid_codes()):
        raise TraceError("%s: %s is no valid code" % (where, text))
    return k, m


def read_log(path):
    """Phases of a simulator log and the bench's verdict line.

    A PHASE line (code, columns, traffic) opens a phase, and each TRACE line
    (cycle, kind, arguments) adds an event to the last phase opened."""
    phases = []
    verdict = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = "%s:%d" % (path, number)
            if not words:
                continue
            if words[0] == "PHASE":
                if len(words) != 4 or words[3] not in TRAFFIC or not words[2].isdigit():
                    raise TraceError("%s: unreadable phase line %r" % (where, line.strip()))
                k, m = parse_code(words[1], where)
                phases.append(Phase(k, m, int(words[2]), words[3]))
            elif words[0] == "TRACE":
                if len(words) < 3 or words[2] not in EVENT_ARGUMENTS \
                        or len(words) != 3 + EVENT_ARGUMENTS[words[2]]:
                    raise TraceError("%s: unreadable trace line %r" % (where, line.strip()))
                if not phases:
                    raise TraceError("%s: event before the first phase" % where)
                try:
                    numbers = [int(word) for word in words[3:]]
                    cycle = int(words[1])
                except ValueError:
                    raise TraceError("%s: unreadable trace line %r" % (where, line.strip()))
                phases[-1].events.append((cycle, words[2], *numbers))
            elif words[0] == "BENCH":
                verdict = line.strip()
    for phase in phases:
        if not any(event[1] == "beat" for event in phase.events) \
                or not any(event[1] == "pair" for event in phase.events):
            raise TraceError("%s: phase %s of %d columns has no beat or no pair" % (path, phase.code, phase.columns))
    return phases, verdict


def relative(events):
    """Events with cycles counted from the first beat and contexts replaced by
    the column that each holds, in the order of the column starts."""
    origin = min(event[0] for event in events if event[1] == "beat")
    column_of = {}
    result = []
    for event in sorted(events, key=lambda event: event[0]):
        cycle, kind = event[0] - origin, event[1]
        if kind == "pair":
            if event[3]:
                column_of[event[2]] = len(column_of)
            result.append((cycle, kind, column_of[event[2]], event[3]))
        elif kind == "op":
            result.append((cycle, kind, event[2], column_of[event[3]], event[4]))
        elif kind == "egress":
            result.append((cycle, kind, column_of[event[2]], event[3]))
        else:
            result.append((cycle, kind, *event[2:]))
    return result


# -----------------------------------------------------------------------------
# Model runs and figures
# -----------------------------------------------------------------------------

def model_events(k, m, columns, traffic, first_context, pipeline=schedule.RELEASE_2_0):
    source_gaps, sink_gaps = TRAFFIC[traffic]
    result = schedule.simulate(k, m, columns, source_gaps=source_gaps, sink_gaps=sink_gaps,
                               pipeline=pipeline, first_context=first_context)
    return result["events"]


def cycles_of(events, kind):
    return [event[0] for event in events if event[1] == kind]


def span(events):
    """Cycles from the first beat to the last parity beat, both included."""
    return max(cycles_of(events, "parity")) - min(cycles_of(events, "beat")) + 1


def first_pair(events):
    return min(cycles_of(events, "pair")) - min(cycles_of(events, "beat"))


def pair_spacing(events):
    takes = cycles_of(events, "pair")
    return min(later - earlier for earlier, later in zip(takes, takes[1:]))


def egress_spacing(events):
    """Fewest cycles between an egress choice and the one after the next."""
    choices = cycles_of(events, "egress")
    return min(later - earlier for earlier, later in zip(choices, choices[2:]))


def context_reuse(events):
    """Cycles from the last egress choice of column 0 to the start of the column
    that reuses its context."""
    events = relative(events)
    freed = next(event[0] for event in events if event[1] == "egress" and event[2] == 0 and event[3])
    starts = [event[0] for event in events if event[1] == "pair" and event[3]]
    return starts[schedule.CONTEXTS] - freed


FIGURES = {
    "span": span,
    "first_pair": first_pair,
    "pair_spacing": pair_spacing,
    "egress_spacing": egress_spacing,
    "context_reuse": context_reuse,
}

# figures of the schedule run, by the phase that gives each
SCHEDULE_FIGURES = [
    ("first_pair", "32+8", 1),
    ("span", "32+8", 1),
    ("pair_spacing", "32+8", 64),
    ("span", "32+8", 64),
    ("span", "48+16", 32),
    ("span", "48+4", 32),
    ("egress_spacing", "1+16", 1),
    ("span", "1+16", 1),
    ("context_reuse", "1+16", 12),
    ("span", "1+16", 12),
]


@dataclasses.dataclass
class Figure:
    name: str
    k: int
    m: int
    columns: int
    traffic: str
    first_context: int
    value: int

    @property
    def code(self):
        return "%d+%d" % (self.k, self.m)

    def of_model(self, pipeline=schedule.RELEASE_2_0):
        events = model_events(self.k, self.m, self.columns, self.traffic, self.first_context, pipeline)
        return FIGURES[self.name](events)


FIGURES_HEADER = "# figure         code  columns traffic context   value"


def figures_of_log(phases):
    figures = []
    for name, code, columns in SCHEDULE_FIGURES:
        phase = next((p for p in phases if p.code == code and p.columns == columns), None)
        if phase is None:
            raise TraceError("no phase of %s over %d columns for %s" % (code, columns, name))
        figures.append(Figure(name, phase.k, phase.m, columns, phase.traffic, phase.first_context(),
                              FIGURES[name](phase.events)))
    return figures


def write_figures(figures, path, source):
    lines = ["# Scheduler figures of the RTL, from %s" % source, FIGURES_HEADER]
    for figure in figures:
        lines.append("%-16s %-5s %7d %-7s %7d %7d" % (figure.name, figure.code, figure.columns,
                                                   figure.traffic, figure.first_context, figure.value))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_figures(path):
    """Figures of an RTL run. Every figure of the schedule run must be there
    exactly once, or the file is refused."""
    if not os.path.exists(path):
        raise TraceError("%s is missing: make schedule-figures writes it from an RTL run" % path)
    figures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = "%s:%d" % (path, number)
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[0] not in FIGURES or words[3] not in TRAFFIC \
                    or not all(word.isdigit() for word in words[2:3] + words[4:]):
                raise TraceError("%s: unreadable figure line %r" % (where, line.strip()))
            k, m = parse_code(words[1], where)
            figures.append(Figure(words[0], k, m, int(words[2]), words[3], int(words[4]), int(words[5])))
    keys = [(figure.name, figure.code, figure.columns) for figure in figures]
    for key in SCHEDULE_FIGURES:
        if keys.count(key) != 1:
            raise TraceError("%s: figure %s of %s over %d columns appears %d times, not once"
                             % (path, key[0], key[1], key[2], keys.count(key)))
    return figures


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def differences(rtl, model):
    """Cycles whose events differ, each with the RTL's and the model's events."""
    by_cycle = {}
    for side, events in enumerate((relative(rtl), relative(model))):
        for event in events:
            by_cycle.setdefault(event[0], ([], []))[side].append(event[1:])
    return [(cycle, sorted(pair[0]), sorted(pair[1]))
            for cycle, pair in sorted(by_cycle.items()) if sorted(pair[0]) != sorted(pair[1])]


def phase_rules(events):
    """Rules of the interface and the pair handshake that every phase keeps."""
    broken = []
    parity = cycles_of(events, "parity")
    for earlier, later in zip(parity, parity[2:]):
        if later - earlier < 5:
            broken.append("three parity beats within five cycles at %d" % earlier)
            break
    takes = cycles_of(events, "pair")
    for earlier, later in zip(takes, takes[1:]):
        if later - earlier < 2:
            broken.append("pairs taken in consecutive cycles at %d" % earlier)
            break
    return broken


def compare_phase(phase, shown=4):
    """Lines that describe how the phase differs from the model, none if it does not."""
    model = model_events(phase.k, phase.m, phase.columns, phase.traffic, phase.first_context())
    lines = []
    for cycle, rtl_events, model_events_ in differences(phase.events, model)[:shown]:
        lines.append("  cycle %d after the first beat: RTL %s, model %s" % (cycle, rtl_events, model_events_))
    lines += ["  " + rule for rule in phase_rules(phase.events)]
    return lines


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def command_compare(arguments):
    phases, verdict = read_log(arguments.log)
    if verdict != "BENCH PASS":
        print("FAIL  %s: the bench did not pass (%s)" % (arguments.log, verdict or "no verdict"))
        return 1
    if arguments.every_code:
        expected = {(k, m, traffic) for k, m in schedule.valid_codes() for traffic in TRAFFIC}
        missing = expected - {(phase.k, phase.m, phase.traffic) for phase in phases}
        if missing:
            print("FAIL  %d code and traffic phases missing, first %s" % (len(missing), sorted(missing)[0]))
            return 1
    failed = 0
    for phase in phases:
        lines = compare_phase(phase)
        name = "%s over %d columns, %s, from context %d" % (phase.code, phase.columns, phase.traffic,
                                                          phase.first_context())
        if lines:
            failed += 1
            print("FAIL  %s" % name)
            print("\n".join(lines))
        elif arguments.verbose:
            print("pass  %s, %d cycles" % (name, span(phase.events)))
    if failed:
        print("FAIL  schedule: %d of %d phases differ from the model or break a rule" % (failed, len(phases)))
        return 1
    print("pass  schedule: %d phases of %d codes match the model event for event"
          % (len(phases), len({phase.code for phase in phases})))
    return 0


def command_figures(arguments):
    phases, verdict = read_log(arguments.log)
    if verdict != "BENCH PASS":
        print("FAIL  %s: the bench did not pass (%s)" % (arguments.log, verdict or "no verdict"))
        return 1
    figures = figures_of_log(phases)
    write_figures(figures, arguments.out, arguments.log)
    for figure in figures:
        print("%-16s %-5s over %2d columns: %d" % (figure.name, figure.code, figure.columns, figure.value))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the simulator's scheduler trace with the model.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare", help="compare every phase of a log with the model")
    compare.add_argument("log")
    compare.add_argument("--every-code", action="store_true", help="require both traffics of every valid code")
    compare.add_argument("--verbose", action="store_true", help="list the phases that match as well")
    figures = commands.add_parser("figures", help="write the figures of the schedule run")
    figures.add_argument("log")
    figures.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            return command_compare(arguments)
        return command_figures(arguments)
    except (TraceError, OSError) as error:
        print("FAIL  %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
