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
ISSUE_WIDTH = 1
PAIR_SPACING = 2


# -----------------------------------------------------------------------------
# Issue pipelines
# -----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Pipeline:
    """Timing of the issue decision against the bank accesses it orders.

    Cycles are counted at the decision. An operation decided in cycle d
    reads at d + read_delay and writes WRITE_LATENCY later. It sits in
    scheduler stage s during cycle d + 1 + read_delay + s, so the stage
    that holds the writes of the read edge is 4 - read_delay."""
    name: str
    read_delay: int
    landing_stage: int
    release_stage: int
    pair_lookahead: bool
    free_delay: int = 0
    skip_taken: bool = True
    stale_pair_mask: bool = False

    def release_delay(self):
        return 2 + self.read_delay + self.release_stage

    def landing_offset(self):
        return 4 - self.landing_stage


RELEASE_1_1 = Pipeline("1.1", read_delay=0, landing_stage=4, release_stage=4,
                       pair_lookahead=False)
# the allocation flag of the pair register sees a freed context a cycle late
RELEASE_2_0 = Pipeline("2.0", read_delay=1, landing_stage=3, release_stage=4,
                       pair_lookahead=True, free_delay=1)
PIPELINES = {p.name: p for p in (RELEASE_1_1, RELEASE_2_0)}


# -----------------------------------------------------------------------------
# Bank map
# -----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def word_place(context, m, word):
    """Bank and row of a context's word.

    Words 0..64-m-1 hold the data chunks (chunk j, index i at j*m + i) and
    words 64-m..63 the accumulators; m*c + m <= 64 for every valid code. Bank bit 0 is the parity of the index within the
    chunk, so the two words of a butterfly sit in different banks at every
    distance."""
    index = word % m
    bank_high = ((word >> 1) ^ (word >> 3) ^ context) & 3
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
        self.taken = None
        self.repeat = None

    def ingress_done(self):
        return self.pair_next == len(self.pairs)

    def head(self):
        if self.repeat is not None:
            return self.repeat
        if self.group >= len(self.groups):
            return None
        return self.groups[self.group][3][self.op]

    def head_ready(self):
        op = self.head()
        if op is None:
            return False
        if self.repeat is not None:
            return True
        if self.groups_written < self.group:
            return False
        kind = self.groups[self.group][0]
        if kind == "inverse" and op["needs_chunk"] is not None:
            return self.chunks_written > op["needs_chunk"]
        if kind == "accumulate":
            return self.chunks_written == len(self.pairs) // (self.m // 2)
        return True

    def advance(self, cycle):
        self.taken = (cycle, self.head())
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
             check=True, trace=False, pipeline=RELEASE_1_1):
    read_delay = pipeline.read_delay
    write_delay = read_delay + WRITE_LATENCY
    release_delay = pipeline.release_delay()
    landing_offset = pipeline.landing_offset()
    source_gaps = source_gaps or (lambda cycle: False)
    sink_gaps = sink_gaps or (lambda cycle: False)

    beats_total = columns * k
    beats_in = 0
    ingress_fifo = 0
    contexts = [None] * CONTEXTS
    context_order = []
    next_context = 0
    column_in = 0
    ingress_context = None
    ingress_shard = 0

    writes_at = {}
    completions_at = {}
    accumulator = [None, None]
    pair_allowed = 0
    egress_fifo = 0
    egress_inflight = []
    parity_out = 0
    first_beat = None
    last_parity = None
    last_pair_banks = []
    freed_at = {}
    read_to_write = set()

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

    def write_word(context, word, cycle, read_cycle=None):
        if read_cycle is not None:
            read_to_write.add(cycle - read_cycle)
        key = (context.number, word)
        if unread.get(key):
            raise HazardError("word %d of context %d overwritten at %d before its read"
                              % (word, context.number, cycle))
        unread[key] = True
        word_written[key] = cycle

    def use_bank(cycle, bank, what):
        key = (cycle, bank)
        if key in bank_use:
            raise HazardError("bank %d used twice at %d: %s and %s"
                              % (bank, cycle, bank_use[key], what))
        bank_use[key] = what

    for cycle in range(limit):
        for number in freed_at.pop(cycle, []):
            contexts[number] = None

        # completions of writes at this edge
        for context, kind, payload in completions_at.pop(cycle, []):
            if kind == "chunk":
                context.chunks_written += 1
            else:
                context.groups_written += 1

        # without the skip, a context taken last cycle offers that operation again
        for context in context_order:
            context.repeat = None
            if (not pipeline.skip_taken and context.taken is not None
                    and context.taken[0] == cycle - 1):
                context.repeat = context.taken[1]

        landing = writes_at.get(cycle + landing_offset, {})
        read_banks = set()
        write_banks_next = {}

        # egress sink
        if egress_fifo and not sink_gaps(cycle):
            egress_fifo -= 1
            parity_out += 1
            last_parity = cycle
        for ready_cycle in list(egress_inflight):
            if ready_cycle == cycle:
                egress_inflight.remove(ready_cycle)
                egress_fifo += 1

        # ingress source
        queued = ingress_fifo
        accepted = False
        if beats_in < beats_total and not source_gaps(cycle):
            if ingress_context is None and contexts[next_context] is None:
                ingress_context = Context(next_context, column_in, k, m)
                contexts[next_context] = ingress_context
                context_order.append(ingress_context)
                next_context = (next_context + 1) % CONTEXTS
                ingress_shard = 0
            if ingress_context is not None and ingress_fifo < INGRESS_DEPTH:
                ingress_fifo += 1
                beats_in += 1
                accepted = True
                if first_beat is None:
                    first_beat = cycle
                if ingress_context.start is None:
                    ingress_context.start = cycle
                ingress_shard += 1
                if ingress_shard == k:
                    ingress_shard = 0
                    column_in += 1
                    ingress_context = None

        units = [None, None]

        # egress read
        egress_context = context_order[0] if context_order else None
        if egress_context is not None and (egress_context.head() is None
                                           or egress_context.head()["kind"] != "egress"):
            egress_context = None
        if (egress_context is not None and egress_context.head_ready()
                and egress_fifo + len(egress_inflight) < EGRESS_DEPTH):
            op = egress_context.head()
            bank, row = word_place(egress_context.number, m, op["reads"][0])
            if bank not in landing:
                read_banks.add(bank)
                if check:
                    use_bank(cycle + read_delay, bank, "egress")
                    read_word(egress_context, op["reads"][0], cycle + read_delay)
                egress_inflight.append(cycle + 1 + read_delay)
                if egress_context.advance(cycle):
                    egress_context.done = cycle
                    freed_at.setdefault(cycle + 1 + pipeline.free_delay, []).append(
                        egress_context.number)
                    context_order.remove(egress_context)

        # ingress pair
        pair_context = next((c for c in context_order if not c.ingress_done()), None)
        if pair_context is not None and cycle >= pair_allowed:
            pair = pair_context.pairs[pair_context.pair_next]
            column_beats_seen = (pair_context.column < column_in
                                 or pair_context is not ingress_context)
            # the look-ahead pair register sees only beats queued before this cycle
            have = (queued if pipeline.pair_lookahead else ingress_fifo) >= pair["beats"]
            if have:
                banks = [word_place(pair_context.number, m, w)[0] for w in pair["words"]]
                for unit in (0, 1):
                    if units[unit] is None:
                        units[unit] = ("pair", pair_context, pair, banks)
                        blocked = last_pair_banks if pipeline.stale_pair_mask else banks
                        for b in blocked:
                            write_banks_next[b] = "pair"
                        last_pair_banks = banks
                        ingress_fifo -= pair["beats"]
                        pair_allowed = cycle + PAIR_SPACING
                        pair_context.pair_next += 1
                        if pair["last_of_chunk"]:
                            completions_at.setdefault(cycle + release_delay, []).append(
                                (pair_context, "chunk", None))
                        if check:
                            for w, b in zip(pair["words"], banks):
                                writes_at.setdefault(cycle + write_delay, {})[b] = "pair"
                                use_bank(cycle + write_delay, b, "pair write")
                                write_word(pair_context, w, cycle + write_delay)
                        else:
                            for b in banks:
                                writes_at.setdefault(cycle + write_delay, {})[b] = "pair"
                        break

        # bank operations, oldest context first, in order, up to ISSUE_WIDTH each
        for context in list(context_order):
            for _ in range(ISSUE_WIDTH):
                if not context.head_ready():
                    break
                op = context.head()
                if op["kind"] == "egress":
                    break
                if op["kind"] == "accumulate" and not op["first"]:
                    unit = next((u for u in (0, 1) if accumulator[u] == (context, op["run"])),
                                None)
                    if unit is None or units[unit] is not None:
                        break
                elif op["kind"] == "accumulate":
                    unit = next((u for u in (0, 1)
                                 if accumulator[u] is None and units[u] is None), None)
                    if unit is None:
                        break
                else:
                    unit = next((u for u in (0, 1) if units[u] is None), None)
                    if unit is None:
                        break
                places = [word_place(context.number, m, w) for w in op["reads"]]
                banks = [p[0] for p in places]
                if any(b in landing or b in read_banks for b in banks):
                    break
                write_places = [word_place(context.number, m, w) for w in op["writes"]]
                if any(p[0] in write_banks_next for p in write_places):
                    break

                units[unit] = ("op", context, op, banks)
                for b in banks:
                    read_banks.add(b)
                    if check:
                        use_bank(cycle + read_delay, b, "read")
                for w in op["reads"]:
                    if check:
                        read_word(context, w, cycle + read_delay)
                for w, p in zip(op["writes"], write_places):
                    write_banks_next[p[0]] = "op"
                    writes_at.setdefault(cycle + write_delay, {})[p[0]] = "op"
                    if check:
                        use_bank(cycle + write_delay, p[0], "write")
                        write_word(context, w, cycle + write_delay, cycle + read_delay)
                if op["kind"] == "accumulate":
                    accumulator[unit] = None if op["last"] else (context, op["run"])
                if context.advance(cycle):
                    completions_at.setdefault(cycle + release_delay, []).append(
                        (context, "group", None))
                    break

        if trace:
            print(cycle, [u and (u[0], u[1].column, u[2].get("kind", "pair")) for u in units])

        if parity_out == columns * m and beats_in == beats_total:
            return dict(cycles=cycle + 1, first_beat=first_beat, last_parity=last_parity,
                        beats=beats_total, read_to_write=sorted(read_to_write),
                        decision_to_write=write_delay)
    raise RuntimeError("no progress within %d cycles for k=%d m=%d" % (limit, k, m))


def valid_codes():
    for m in (4, 8, 16):
        for k in range(1, 49):
            if k + m <= 64:
                yield k, m


def cycles_per_beat(result):
    return (result["last_parity"] - result["first_beat"] + 1) / result["beats"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=32)
    parser.add_argument("--m", type=int, default=8)
    parser.add_argument("--columns", type=int, default=64)
    parser.add_argument("--pipeline", choices=sorted(PIPELINES), default="1.1")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    pipeline = PIPELINES[args.pipeline]

    if args.all:
        worst = 0.0
        distances = set()
        for k, m in valid_codes():
            result = simulate(k, m, 24, pipeline=pipeline)
            ratio = cycles_per_beat(result)
            worst = max(worst, ratio)
            distances.update(result["read_to_write"])
            print("k=%2d m=%2d cycles/beat %.3f" % (k, m, ratio))
        print("pipeline %s worst %.3f read to write %s decision to write %d"
              % (pipeline.name, worst, "/".join(str(d) for d in sorted(distances)),
                 result["decision_to_write"]))
        return 0

    result = simulate(args.k, args.m, args.columns, trace=args.trace, pipeline=pipeline)
    print("pipeline %s k=%d m=%d columns=%d cycles/beat %.3f read to write %s decision to write %d"
          % (pipeline.name, args.k, args.m, args.columns, cycles_per_beat(result),
             "/".join(str(d) for d in result["read_to_write"]), result["decision_to_write"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
