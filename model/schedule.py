#!/usr/bin/env python3
# =============================================================================
# schedule.py    Cycle-level model of the bank schedule
# =============================================================================

import argparse
import dataclasses
import sys

CONTEXTS = 8
BANKS = 8
WRITE_LATENCY = 5
INGRESS_DEPTH = 4
EGRESS_DEPTH = 2
PAIR_SPACING = 2


# -----------------------------------------------------------------------------
# Issue pipelines
# -----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Pipeline:
    """Timing of the scheduler's choices against the bank accesses they order.

    Cycles are counted at the read edge of the butterflies and pairs chosen
    in the cycle, which write WRITE_LATENCY edges later. An egress read is
    chosen egress_lead cycles ahead of its read edge. The pair logic sees a
    beat ingress_lag cycles after the cycle that accepted it, and the
    allocation of a column start sees a freed context free_delay cycles
    late. With pair_register, the pair offered in a cycle is the one formed
    in the cycle before, and a take empties the register unless pair_clear
    is false."""
    name: str
    ingress_lag: int
    egress_lead: int
    free_delay: int
    release_stage: int = 4
    pair_clear: bool = True
    egress_credit_lead: bool = True
    egress_landing_at_read: bool = True
    egress_bank_reserved: bool = True
    stale_pair_mask: bool = False
    pair_register: bool = False

    def release_delay(self):
        return 2 + self.release_stage


RELEASE_1_1 = Pipeline("1.1", ingress_lag=1, egress_lead=0, free_delay=0)
# pair register, egress choice register and allocation flag, each one cycle
RELEASE_2_0 = Pipeline("2.0", ingress_lag=2, egress_lead=1, free_delay=1, pair_register=True)
PIPELINES = {p.name: p for p in (RELEASE_1_1, RELEASE_2_0)}


# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def word_place(context, m, word):
    """Bank and row of a context's word, as in section 3.4 of the specification.

    Words 0..64-m-1 hold the data chunks (chunk j, index i at j*m + i) and
    words 64-m..63 the accumulators; m*c + m <= 64 for every valid code.
    Bank bit 0 is the parity of the index within the chunk, so the two words
    of a butterfly sit in different banks at every distance. Bits 2:1 are
    w[2:1] ^ w[4:3] ^ {0, w[5]} ^ x[1:0] ^ {x[2], 0}."""
    index = word % m
    bank_high = ((word >> 1) ^ (word >> 3) ^ (word >> 5 & 1) ^ context ^ (context >> 2 << 1)) & 3
    bank = (bank_high << 1) | parity(index)
    row = context * 8 + ((word >> 3) & 7)
    return bank, row


# -----------------------------------------------------------------------------
# Operation stream of one column
# -----------------------------------------------------------------------------

def skew_index(offset, group, distance):
    return offset + group + distance - 1


def column_groups(k, m):
    """Groups of bank operations in issue order, after the ingress stage.

    Each group is a list of operations. An operation is a dict with the words
    it reads, the words it writes, its twiddle index and its mode."""
    chunks = -(-k // m)
    stages = m.bit_length() - 1
    groups = []

    for chunk in range(chunks):
        offset = m * (chunk + 1)
        for stage in range(2, stages):
            distance = 1 << (stage - 1)
            ops = []
            for group in range(0, m, 2 * distance):
                for i in range(group, group + distance):
                    a = chunk * m + i
                    b = a + distance
                    ops.append(dict(kind="inverse", reads=(a, b), writes=(a, b),
                                    twiddle=skew_index(offset, group, distance),
                                    needs_chunk=chunk if stage == 2 else None))
            groups.append(("inverse", chunk, stage, ops))

    distance = m // 2
    ops = []
    for i in range(distance):
        for chunk in range(chunks):
            offset = m * (chunk + 1)
            last = chunk == chunks - 1
            a = chunk * m + i
            b = a + distance
            ops.append(dict(kind="accumulate", reads=(a, b),
                            writes=(64 - m + i, 64 - m + i + distance) if last else (),
                            twiddle=skew_index(offset, 0, distance),
                            first=chunk == 0, last=last, run=i))
    groups.append(("accumulate", None, stages, ops))

    distance = m // 4
    while distance >= 1:
        ops = []
        for group in range(0, m, 2 * distance):
            for i in range(group, group + distance):
                a = 64 - m + i
                b = a + distance
                ops.append(dict(kind="forward", reads=(a, b), writes=(a, b),
                                twiddle=skew_index(0, group, distance)))
        groups.append(("forward", None, distance, ops))
        distance //= 2

    groups.append(("egress", None, None,
                   [dict(kind="egress", reads=(64 - m + p,), writes=(), parity=p)
                    for p in range(m)]))
    return groups


def ingress_pairs(k, m):
    chunks = -(-k // m)
    pairs = []
    for chunk in range(chunks):
        offset = m * (chunk + 1)
        for p in range(m // 2):
            a = chunk * m + 2 * p
            real = sum(1 for s in (a, a + 1) if s < k)
            pairs.append(dict(chunk=chunk, words=(a, a + 1), beats=real,
                              twiddle=skew_index(offset, 2 * p, 1),
                              last_of_chunk=p == m // 2 - 1))
    return pairs


# -----------------------------------------------------------------------------
# Context state
# -----------------------------------------------------------------------------

class Context:
    def __init__(self, number, column, k, m):
        self.number = number
        self.column = column
        self.k = k
        self.m = m
        self.groups = column_groups(k, m)
        self.pairs = ingress_pairs(k, m)
        self.pair_next = 0
        self.chunks_written = 0
        self.group = 0
        self.op = 0
        self.groups_written = 0
        self.pending_writes = []
        self.start = None
        self.done = None

    def ingress_done(self):
        return self.pair_next == len(self.pairs)

    def head(self):
        if self.group >= len(self.groups):
            return None
        return self.groups[self.group][3][self.op]

    def head_ready(self):
        op = self.head()
        if op is None:
            return False
        if self.groups_written < self.group:
            return False
        kind = self.groups[self.group][0]
        if kind == "inverse" and op["needs_chunk"] is not None:
            return self.chunks_written > op["needs_chunk"]
        if kind == "accumulate":
            return self.chunks_written == len(self.pairs) // (self.m // 2)
        return True

    def advance(self):
        self.op += 1
        closed = False
        if self.op == len(self.groups[self.group][3]):
            self.group += 1
            self.op = 0
            closed = True
        return closed


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

class HazardError(Exception):
    pass


def simulate(k, m, columns, source_gaps=None, sink_gaps=None, limit=200000,
             check=True, pipeline=RELEASE_1_1, first_context=0, context_count=None):
    context_count = context_count or CONTEXTS
    write_delay = WRITE_LATENCY
    release_delay = pipeline.release_delay()
    lead = pipeline.egress_lead
    source_gaps = source_gaps or (lambda cycle: False)
    sink_gaps = sink_gaps or (lambda cycle: False)

    beats_total = columns * k
    beats_in = 0
    source_held = False
    queued = []
    pairs = ingress_pairs(k, m)
    contexts = [None] * context_count
    context_order = []
    next_context = first_context
    column_pairs = 0
    events = []
    free_at = [0] * context_count

    writes_at = {}
    completions_at = {}
    accumulator = [None, None]
    pair_allowed = 0
    pair_register = None
    taken_pairs = set()
    last_pair_banks = []
    egress_reserved = {}
    egress_reads = []
    skid = []
    parity_out = 0
    first_beat = None
    last_parity = None
    pair_takes = []
    egress_decisions = []
    column_done = []

    word_written = {}
    unread = {}
    bank_use = {}

    def read_word(context, word, cycle):
        key = (context.number, word)
        if word_written.get(key, 1 << 60) >= cycle:
            raise HazardError("word %d of context %d read at %d before its write"
                              % (word, context.number, cycle))
        if not unread.get(key):
            raise HazardError("word %d of context %d read twice" % (word, context.number))
        unread[key] = False

    def write_word(context, word, cycle):
        key = (context.number, word)
        if unread.get(key):
            raise HazardError("word %d of context %d overwritten at %d before its read"
                              % (word, context.number, cycle))
        unread[key] = True
        word_written[key] = cycle

    def beats_seen(pair, upto):
        return sum(1 for t in queued if t <= upto) >= pairs[pair[1]]["beats"]

    def use_bank(cycle, bank, what):
        key = (cycle, bank)
        if key in bank_use:
            raise HazardError("bank %d used twice at %d: %s and %s"
                              % (bank, cycle, bank_use[key], what))
        bank_use[key] = what

    for cycle in range(limit):
        for context, kind in completions_at.pop(cycle, []):
            if kind == "chunk":
                context.chunks_written += 1
            else:
                context.groups_written += 1

        landing = writes_at.get(cycle, {})
        read_banks = set(egress_reserved.pop(cycle, ()))
        write_banks_next = {}

        # egress skid: a word enters at its arrival edge and leaves when the
        # sink takes it, and the scheduler's credit counts both
        for arrival in [a for a in egress_reads if a == cycle]:
            present = sum(1 for a in skid if a < cycle)
            if present >= EGRESS_DEPTH:
                raise HazardError("egress buffer overflow at %d" % cycle)
            skid.append(arrival)
            egress_reads.remove(arrival)
        if skid and skid[0] <= cycle and not sink_gaps(cycle):
            skid.pop(0)
            events.append((cycle, "parity", parity_out % m))
            parity_out += 1
            last_parity = cycle
            popped = True
        else:
            popped = False
        occupancy = len(skid) + (1 if popped else 0)
        counted_reads = [a for a in egress_reads
                         if pipeline.egress_credit_lead or a - cycle < 2 + lead]
        credit_used = occupancy + len(counted_reads)

        # ingress source, refused only by a full beat queue. A refused beat
        # stays offered through the source's gaps, as the stream port requires.
        if beats_in < beats_total and (source_held or not source_gaps(cycle)):
            source_held = len(queued) >= INGRESS_DEPTH
            if not source_held:
                queued.append(cycle)
                events.append((cycle, "beat"))
                beats_in += 1
                if first_beat is None:
                    first_beat = cycle

        # egress read of the oldest context, for the read edge lead cycles on
        egress_context = context_order[0] if context_order else None
        if egress_context is not None and (egress_context.head() is None
                                           or egress_context.head()["kind"] != "egress"):
            egress_context = None
        if (egress_context is not None and egress_context.head_ready()
                and credit_used < EGRESS_DEPTH):
            op = egress_context.head()
            read_edge = cycle + lead
            bank, row = word_place(egress_context.number, m, op["reads"][0])
            landing_check = writes_at.get(read_edge if pipeline.egress_landing_at_read else cycle, {})
            read_check = read_banks if lead == 0 else egress_reserved.get(read_edge, ())
            if bank not in landing_check and bank not in read_check:
                if lead == 0:
                    read_banks.add(bank)
                elif pipeline.egress_bank_reserved:
                    egress_reserved.setdefault(read_edge, set()).add(bank)
                if check:
                    use_bank(read_edge, bank, "egress")
                    read_word(egress_context, op["reads"][0], read_edge)
                egress_reads.append(cycle + 3 + lead)
                egress_decisions.append(cycle)
                closed = egress_context.advance()
                events.append((cycle, "egress", egress_context.number, int(closed)))
                if closed:
                    egress_context.done = cycle
                    column_done.append(cycle)
                    free_at[egress_context.number] = cycle + 1 + pipeline.free_delay
                    context_order.remove(egress_context)

        units = [None, None]

        # ingress pair on unit 0, from the columns in arrival order, named by
        # its column and index
        pair_context = next((c for c in context_order if not c.ingress_done()), None)
        if pair_context is not None:
            candidate = (pair_context.column, pair_context.pair_next)
        elif column_pairs < columns:
            candidate = (column_pairs, 0)
        else:
            candidate = None

        if pipeline.pair_register:
            offered = pair_register
            formed = candidate if candidate and beats_seen(candidate, cycle - pipeline.ingress_lag + 1) else None
        elif candidate and cycle >= pair_allowed and beats_seen(candidate, cycle - pipeline.ingress_lag):
            offered = candidate
        else:
            offered = None

        taken = False
        if offered is not None:
            column, index = offered
            if offered in taken_pairs:
                raise HazardError("pair %d of column %d taken twice at %d" % (index, column, cycle))
            start = index == 0
            if not start or free_at[next_context] <= cycle:
                taken = True
                pair = pairs[index]
                if start:
                    pair_context = Context(next_context, column_pairs, k, m)
                    pair_context.start = cycle
                    free_at[next_context] = limit
                    contexts[next_context] = pair_context
                    context_order.append(pair_context)
                    next_context = (next_context + 1) % context_count
                    column_pairs += 1
                else:
                    pair_context = next(c for c in context_order if c.column == column)
                banks = [word_place(pair_context.number, m, w)[0] for w in pair["words"]]
                units[0] = ("pair", pair_context, pair, banks)
                blocked = last_pair_banks if pipeline.stale_pair_mask else banks
                for b in blocked:
                    write_banks_next[b] = "pair"
                last_pair_banks = banks
                del queued[:pair["beats"]]
                pair_allowed = cycle + PAIR_SPACING
                taken_pairs.add(offered)
                pair_takes.append((cycle, start))
                events.append((cycle, "pair", pair_context.number, int(start)))
                pair_context.pair_next += 1
                if pair["last_of_chunk"]:
                    completions_at.setdefault(cycle + release_delay, []).append(
                        (pair_context, "chunk"))
                for w, b in zip(pair["words"], banks):
                    writes_at.setdefault(cycle + write_delay, {})[b] = "pair"
                    if check:
                        use_bank(cycle + write_delay, b, "pair write")
                        write_word(pair_context, w, cycle + write_delay)

        if pipeline.pair_register:
            pair_register = None if taken and pipeline.pair_clear else formed

        # bank operations, oldest context first, one each
        for context in list(context_order):
            if not context.head_ready():
                continue
            op = context.head()
            if op["kind"] == "egress":
                continue
            if op["kind"] == "accumulate" and not op["first"]:
                unit = next((u for u in (0, 1) if accumulator[u] == (context, op["run"])), None)
                if unit is None or units[unit] is not None:
                    continue
            elif op["kind"] == "accumulate":
                unit = next((u for u in (0, 1)
                             if accumulator[u] is None and units[u] is None), None)
                if unit is None:
                    continue
            else:
                unit = next((u for u in (0, 1) if units[u] is None), None)
                if unit is None:
                    continue
            banks = [word_place(context.number, m, w)[0] for w in op["reads"]]
            if any(b in landing or b in read_banks for b in banks):
                continue
            write_banks = [word_place(context.number, m, w)[0] for w in op["writes"]]
            if any(b in write_banks_next for b in write_banks):
                continue

            units[unit] = ("op", context, op, banks)
            events.append((cycle, "op", unit, context.number,
                           {"inverse": 0, "accumulate": 1, "forward": 2}[op["kind"]]))
            for b in banks:
                read_banks.add(b)
                if check:
                    use_bank(cycle, b, "read")
            for w in op["reads"]:
                if check:
                    read_word(context, w, cycle)
            for w, b in zip(op["writes"], write_banks):
                write_banks_next[b] = "op"
                writes_at.setdefault(cycle + write_delay, {})[b] = "op"
                if check:
                    use_bank(cycle + write_delay, b, "write")
                    write_word(context, w, cycle + write_delay)
            if op["kind"] == "accumulate":
                accumulator[unit] = None if op["last"] else (context, op["run"])
            if context.advance():
                completions_at.setdefault(cycle + release_delay, []).append((context, "group"))

        if parity_out == columns * m and beats_in == beats_total:
            return dict(cycles=cycle + 1, first_beat=first_beat, last_parity=last_parity,
                        beats=beats_total, pair_takes=pair_takes,
                        egress_decisions=egress_decisions, column_done=column_done, events=events)
    raise RuntimeError("no progress within %d cycles for k=%d m=%d" % (limit, k, m))


def valid_codes():
    for m in (4, 8, 16):
        for k in range(1, 49):
            if k + m <= 64:
                yield k, m


def cycles_per_beat(result):
    return (result["last_parity"] - result["first_beat"] + 1) / result["beats"]


# sustained stripes of the contexts table, with their column counts
TABLE_CODES = [(32, 8, 64), (48, 16, 32), (48, 4, 32)]
TABLE_CONTEXTS = (4, 6, 8)


def mean_residence(result):
    """Mean cycles from a column's first pair to its last egress choice."""
    starts = [cycle for cycle, start in result["pair_takes"] if start]
    return sum(done - start for start, done in zip(starts, result["column_done"])) / len(starts)


def contexts_table():
    """Drain throughput of each pipeline with 4, 6 and 8 contexts, as a table."""
    widths = (8, 8, 10, 11, 10, 13)
    rule = " ".join("=" * width for width in widths)
    header = ["Pipeline", "Contexts"] + ["%d+%d" % (k, m) for k, m, _ in TABLE_CODES] + ["32+8 resident"]
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for pipeline in (RELEASE_2_0, RELEASE_1_1):
        for count in TABLE_CONTEXTS:
            results = [simulate(k, m, columns, pipeline=pipeline, context_count=count)
                       for k, m, columns in TABLE_CODES]
            row = [pipeline.name, str(count)] + ["%.3f" % cycles_per_beat(result) for result in results]
            row.append("%.0f" % mean_residence(results[0]))
            lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=32)
    parser.add_argument("--m", type=int, default=8)
    parser.add_argument("--columns", type=int, default=64)
    parser.add_argument("--pipeline", choices=sorted(PIPELINES), default="2.0")
    parser.add_argument("--first-context", type=int, default=0)
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--contexts-table", action="store_true")
    parser.add_argument("--trace", action="store_true", help="print every event")
    args = parser.parse_args()
    pipeline = PIPELINES[args.pipeline]

    if args.contexts_table:
        print(contexts_table())
        return 0

    if args.all:
        worst = 0.0
        for k, m in valid_codes():
            ratio = cycles_per_beat(simulate(k, m, 24, pipeline=pipeline))
            worst = max(worst, ratio)
            print("k=%2d m=%2d cycles/beat %.3f" % (k, m, ratio))
        print("pipeline %s worst %.3f" % (pipeline.name, worst))
        return 0

    result = simulate(args.k, args.m, args.columns, pipeline=pipeline, first_context=args.first_context)
    if args.trace:
        for event in result["events"]:
            print(*event)
    beats = [event[0] for event in result["events"] if event[1] == "beat"]
    print("pipeline %s k=%d m=%d columns=%d from context %d" % (pipeline.name, args.k, args.m, args.columns,
                                                               args.first_context))
    print("  first beat to last parity beat: %d cycles, %.4f cycles per beat"
          % (result["last_parity"] - result["first_beat"] + 1, cycles_per_beat(result)))
    print("  first beat to last beat:        %d cycles, %.4f cycles per beat"
          % (beats[-1] - beats[0] + 1, (beats[-1] - beats[0] + 1) / len(beats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
