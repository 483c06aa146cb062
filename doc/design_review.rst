..
   ============================================================================
   design_review.rst
   Review findings on the plan and their fixes
   ============================================================================

==========================
 rs_encoder design review
==========================

The plan was reviewed before any design work, from the requirements and
the plan alone. Each finding below
was shown with a failing case, and the plan was fixed before the RTL was
started. Findings 1 to 10 come from the first review. Findings 11 to 14 come
from a second review of the register ring, the skew table and the resets in
the revised plan. Findings 15 to 22 come from a review of the specification
after the schedule was settled, which changed the plan to eight column
contexts and to accumulator registers apart from the result registers.
Findings 23 to 25 come from the first global and detailed routing of the
layout, which changed the floorplan and the power grid. Findings 26 to 29
come from a review of a revised floorplan with the SRAMs turned by 90
degrees, which was dropped. Two further findings of that review, on the
wiring under the notch and on the band height of the turned rows, lapsed
with it. Findings 30 to 33
come from a review of the plan of release 2.0 (the 1.2 GHz grade) against
the requirements, the records of release 1.1 and the draft limits at
833.3 ps. Findings 43 to 48 come from a review of the change as built, on
the RTL of release 2.0, which found no hazard failure in the RTL. Findings
34 to 42 come from a review of the first design of the
release 2.0 scheduler and ingress change, which split the issue decision
with a choice register. The change was revised to the design in the note
rs_encoder 2.0 scheduler and ingress changes, and the findings below give
what each became. Rows 49 to 61 record the clock gates that were added to
cut the clock power of the workload, one row for each gate or group of
like gates and one for each rule that the gates keep. Findings 62 to 66
come from a review of the plan of release 2.1 (power recovery at both
grades) against the measure and the budgets, with release 2.0 as its facts.
Findings 67 to 71 come from a reading of the plan of release 2.2 (spare
cells, and the counter clear bits of release 2.2.1 as a metal-only change)
against the requirements, the budgets and the project of release 2.1, and
row 72 records the change itself. Rows 73 and 74 record the ECO of release
2.2.1, and row 75 the repair of the counter clears and reads that release
2.3 makes in a new layout.


1 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 32+8 with one butterfly per bank pair per cycle. A column holds bank
       space for about 88 cycles, so two column contexts start a column
       every 44 cycles, 1.375 cycles per beat, above the target before any
       other stall.
     - high
     - First forward stage folded into the accumulator write, parity
       returned to the banks and read by egress through a fifth read port,
       eight contexts in flight, accumulators apart from the result
       registers, and a bank map that keeps every butterfly's words apart.
     - Model's schedule check (32+8 at 1.25 cycles per beat or less),
       workload run. Since the model's bank map was fixed (row 43), the
       model gives 1.268 for 32+8 on that measure with eight contexts
       (``make schedule-contexts``), over the bar, and its test holds the
       interface's limit of 1.35 instead. The model and the workload run
       give 1.1949 on the interface's measure
       (``python3 model/schedule.py --columns 256`` and
       ``make sim SIM_TESTS=workload``).
   * - 2
     - The multiplier is 496 cells a lane, and a reset on every flop adds
       about 9,600 gates, so the total nears 59,000 cells. Fitting 50,000
       cells gives 11 to 14 lanes, and any count below 16 needs two passes
       a word (about 1.9 cycles per beat for 32+8).
     - high
     - 16 lanes kept, only control and valid flops reset, and the planned
       size corrected to the count of the first synthesis.
     - First synthesis run, with cell and flop counts by unit.
   * - 3
     - Bank bit taken from index bit 0. For m = 8 the distance-2 pairs
       (0, 2) and (1, 3) and the distance-4 pair (0, 4) put both words of a
       butterfly in one bank.
     - medium
     - Bank bit 0 is the XOR of all bits of the index within the chunk.
     - Model's schedule check over every valid (k, m), RTL bank-conflict
       assertion.
   * - 4
     - m = 8, the stage-2 butterfly (0, 2) issues at cycle 10 and writes at
       15. A read of word 0 at 13 returns stale data and was allowed, the
       correct read at 16 was flagged, and nothing stopped a write over a
       value not yet read.
     - medium
     - Three rules: a read issues after the edge at which its producer
       writes, no word is overwritten before the last read of its value,
       and no bank sees two accesses in a cycle.
     - Model's schedule check, and RTL assertions of the three rules, each
       seen to fire on a deliberately broken schedule.
   * - 5
     - The 48+4 row gave 224 bank accesses a column, but 2m(c(L-1) + L) with
       m = 4, c = 12 and L = 2 is 112.
     - low
     - Table corrected.
     - Model's access counts against the plan's table.
   * - 6
     - Toggle handshake after an odd number of accesses. A core reset
       during a write makes the ring report it done though it never
       happened, a core reset with nothing in flight replays the last
       access, and a ring reset alone makes the core perform a phantom
       access to address 0.
     - high
     - Each reset is synchronized into both domains and clears both ends of
       the handshake. The ring node answers ERROR while the core is in
       reset, a ring reset drops its request, and every reset lasts at
       least 4 ring_clk cycles.
     - core_reset, ring_reset and both_resets runs, at the minimum length,
       in each cycle of a transfer, after odd and even numbers of accesses.
   * - 7
     - Unit clock gates enabled by issue alone. The last forward butterfly
       of a stripe with no later issue never reaches its result registers,
       so tlast is never sent. After a gap the bank write register takes an
       older result, and during reset the gated flops get no edge.
     - high
     - Each stage's gate is enabled by the valid bit of the stage before
       it, valid bits are in ungated flops, and the synchronized reset
       forces every gate enable on.
     - codes run (single stripes with no traffic after them), backpressure
       run (gaps between columns), core_reset run (reset in mid-pipeline),
       at gate level from random starts.
   * - 8
     - 32+8 with 4 KiB shards. The enable is cleared at beat 1,000 and a
       skew word is written 50 ns later. The write is accepted, and columns
       in flight or still to come use the new twiddle or the new (k, m).
     - medium
     - Clearing the enable takes effect at the next stripe boundary, an
       idle status bit is added, CODE and SKEW writes are accepted only
       while disabled and idle, and k and m are latched at each stripe's
       first beat.
     - disable run.
   * - 9
     - With a separate 10 um pin halo for each bank, the upper row of four
       banks takes 181 um against a 167 um upper arm.
     - high
     - 2 um halos and one shared 10 um channel per facing pair, the core
       sized as 16,358 um2 plus twice the cell area, and rows of three and
       five banks if the arm is still too narrow.
     - Floorplan check of arm width against its row, utilization check on
       the placed design.
   * - 10
     - rd_out lies in the lowest 12.3 um of each SRAM, so with R0 and MY in
       both rows the lower row faces away from the band. The same bit of
       banks 0 and 7 is about 297 um apart, and the far lanes see 170 um or
       more.
     - medium
     - Lower row in R180 and MX so that rd_out faces the band, each bit's
       read multiplexer between the rows, and a read path budget of
       650 ps.
     - Placed timing at SS of every SRAM-to-operand path.
   * - 11
     - The plan held skew entries 2^i - 1 to be never read. The forward
       stages after the folded one still read entry 0 (m = 4), entries 0
       and 1 (m = 8) or entries 0, 1 and 3 (m = 16) in their first group,
       and a table that does not store them had no twiddle to give.
     - high
     - Both read ports return 0 for entries 0, 1, 3, 7, 15, 31 and 63,
       which is their value, whatever was written. Only the folded stage
       skips the read.
     - codes run (every m), skew_ignored and random_skew runs.
   * - 12
     - A node with a completed response waits for an empty slot. On a ring
       kept full by requesters retrying after BUSY, the response never
       leaves, the node stays busy and every retry is refused again.
     - high
     - A waiting response leaves in the first empty slot or in the slot of
       the next request for this node, and that request becomes the next
       outstanding access.
     - registers run (ring with no empty slot, request meeting a waiting
       response).
   * - 13
     - A core reset alone in mid-stripe clears the shard count while the
       source goes on with shard s. The block would take shard s as shard 0
       of a new stripe and send parity of misaligned data without an error.
     - medium
     - A core reset clears the enable, so nothing is accepted until
       software sets it again. The first beat accepted must carry tuser 0,
       otherwise it is a framing error and input is discarded up to tlast.
       A source that resumes at a column boundary gets the rest of its
       stripe encoded, correctly aligned, as a stripe of its own.
     - core_reset run, framing run.
   * - 14
     - Two instances on one ring. Responses carried only the address and
       data, so a requester with requests to both instances could not tell
       which one answered.
     - medium
     - Responses leave with hop count 0 and every forwarding node adds one,
       holding at 63, so the hop count at the requester gives the
       responder's position.
     - registers run (responses forwarded at every hop count, and each
       response leaving with hop count 0).
   * - 15
     - A core reset while a SKEW write is outstanding. The core drops the
       write and clears its acknowledge flag, and that change reaches the
       ring node in the same ring_clk cycle as the reset. Taken as an
       acknowledgment, it would answer OK for a write that was never done.
     - high
     - The ring node gives the core reset priority over an acknowledgment
       seen in the same cycle, and the interface states the outcome. The
       reset always reaches the node no later than the flag change.
     - core_reset run (reset in each cycle of a register transfer, at both
       handshake parities).
   * - 16
     - The longest bank-to-lane bus is at least 182 um for any placement of
       the lanes, not near 150 um, and a register stage on the far-arm
       buses alone would give the two operands of a butterfly different
       latencies, since one butterfly can read one bank of each row.
     - medium
     - The read path is budgeted from placed timing. A spare stage, if one
       is needed, goes on every read path and the write latency grows to
       six edges, which the model still places at 1.20 cycles per beat.
     - Placed timing at SS of every SRAM-to-operand path, in the run
       records.
   * - 17
     - The size section still gave the plan's estimate after the lanes
       grew to 144 flops and the scheduler to eight contexts.
     - low
     - Size corrected to the measured counts of the synthesis, by unit.
     - First synthesis run.
   * - 18
     - An ingress pair issued on a unit between two chunks of an
       accumulation would overwrite the partial sum if the accumulator
       shared the result registers' clock gate.
     - low
     - The accumulator registers have a gate of their own, enabled only
       for a chunk that is not the last, and the clock gate table lists it.
     - codes and workload runs (pairs and accumulations interleave).
   * - 19
     - The skew table was said to hold 1,024 flops and the forward
       transform to read entry 7.
     - low
     - 57 entries in 912 flops. The forward transform reads only entries
       0, 1 and 3 of the ignored ones.
     - skew_ignored run.
   * - 20
     - Spreading the ingress pins over the whole left edge would put about
       90 of them beside bank 0, each routed around the SRAM.
     - low
     - The ingress pins stand below the upper bank row.
     - Floorplan check of pin sides on the placed design.
   * - 21
     - After a ring reset the requester was told to read the register
       back, which SKEW refuses.
     - low
     - The interface tells software to repeat the access, and to write a
       SKEW word again.
     - Document change only.
   * - 22
     - A core reset after the sink has taken part of a column leaves the
       egress stream without a tlast.
     - low
     - The integration notes give the sink's rule after a core reset.
     - core_reset run (no beat sent during reset, stream checked after it).
   * - 23
     - Lower bank row against the right edge of the lower arm, as planned.
       Its banks' buses reach the lanes, which span the band from x = 0 to
       170 um, only by crossing the bend, and global routing overflowed
       there at up to 375% of capacity.
     - high
     - The lower row stands under the upper one, so every bank bus crosses
       the band straight. The ingress pins face the band and the egress
       pins lie right of the lower row on the bottom edge.
     - Run record of the first global routing, floorplan check of macros
       and pin sides.
   * - 24
     - Scan chains stitched before the slice registers moved into their
       lane columns. About 1,100 chain hops then crossed the band, some 27%
       of its wiring.
     - medium
     - The chains are stitched again by location after the slices and
       after global placement.
     - Run record of the first global routing, scan shift simulation on
       the layout netlist.
   * - 25
     - Each bank's 512 bus bits reach all 16 lane columns from one of two
       channel positions, so about 2,050 bus wires cross the band between
       the channels against about 3,400 horizontal tracks. With the other
       wires, global routing still overflows on some 19% of the die.
     - high
     - The core M5 and M6 straps stand 10.8 um apart in place of 5.4 um,
       since each M5 strap's via stacks from the M2 rails close horizontal
       tracks along it, and global routing keeps a tenth of M4 to M7 in
       place of a quarter. Global routing then leaves about 100 gcell edges
       one or two tracks over that reserve, all with free tracks, and the
       detailed route closes with no violation. Turning the SRAMs by 90
       degrees was tried and dropped, because their turned pins cannot be
       reached without breaking the via spacing rules.
     - Run records of the turned banks and of the first detailed route;
       the sign-off run's routing and IR drop checks.
   * - 26
     - SRAMs turned by 90 degrees. Each signal pin becomes a 24 nm M4 stub
       across the wire direction, 48 nm from the next, and the M4 pad of the
       only M4 to M5 via comes within 13 nm of the neighbouring pin against
       a 24 nm spacing rule. Pin access failed in every turned orientation
       and at 96 offsets across a pitch.
     - high
     - The banks stay upright in facing pairs with pin channels, where every
       pin is reached along its own M4 track.
     - Run record of the turned banks (102,676 violations left, run 9).
   * - 27
     - The egress read path, from a bank through the fifth read port to the
       egress buffer in the lower arm, had no row in the timing budget. Its
       bus runs up to about 250 um, not 150 um.
     - medium
     - The path has its own row in the timing budget (section 7).
     - Sign-off timing of the routed layout (run 14).
   * - 28
     - Utilization judged on the placed design. Scan swaps alone add
       about 898 um2, so a placed design cannot hold 50% of the free area.
     - medium
     - The 50% target is judged at the floorplan on the frozen synthesis
       area, and the placed figure is reported beside it.
     - Own utilization check.
   * - 29
     - "No chain hops between lane columns" cannot hold: seven core chains
       must cover 16 lane columns of about 456 slice flops each.
     - low
     - The rule reads that each chain runs through the columns in order and
       moves only between neighbouring columns.
     - Scan shift simulation; chain order in the layout log.
   * - 30
     - A placement region for every lane. The band is about 62 x 168 um
       (10,400 um2), and both units with the read multiplexers and the
       write crossbar take about 7,690 um2 as routed (74%), 85% with
       ingress. The same rule failed in run 18, with 20,000 gcells over the
       reserve and setup at -227 ps after repair.
     - high
     - The rule is dropped. Part of unit 1 may stay in the lower arm, and
       any region constraint is judged at global route against run 18.
     - First global route of the 1.2 GHz layout, beside run 18. Not run.
   * - 31
     - ``u_ingress.active_q`` to ``u_scheduler.bank_read_address[38]`` has
       +17.3 ps at 937.5 ps, so -83.8 ps at 833.3 ps. A clock tree without
       skew returns at most 36.9 ps, and the start flop and the next stages
       are already SLVT.
     - high
     - The issue decision is split from the bank address selection, and
       ingress presents the pair from registers (release 2.0 scheduler
       and ingress changes).
     - Schedule model over every valid (k, m) with and without stalls
       (run, pipeline 2.0). Placed timing of the scheduler issue class at
       833.3 ps after the clock tree (run, finding 35).
   * - 32
     - From run 24's class slacks less 101.1 ps: clock gate enables
       -66.5 ps, multiplier XOR tree -59.3 ps, registers and counters
       -22.2 ps and read crossbar select -21.4 ps, with no lever. SLVT on
       every product cone would take about 15,900 cells against the 11,900
       that the 25% cap leaves.
     - high
     - Every class under 101.1 ps has a lever. The context gate enables
       come from registers, the stages around the product register are
       rebalanced or a stage is added within 7 cycles, and the crossbar
       selects are replicated.
     - Context gate enables from flops, with the RTL assertion that a
       context shifts only with its gate open (run). Placed timing of every
       class at 833.3 ps after the clock tree (run, finding 35). The bank
       latency check and the multiplier choice, not run.
   * - 33
     - Release 1.1's 32:1 SKEW word multiplexer feeds
       ``u_regs.response_data`` from the skew table in core_clk. The
       registers and counters class fell from +101.2 ps to +78.9 ps with
       it, so -22.2 ps at 833.3 ps.
     - medium
     - The multiplexer output is registered in core_clk before the
       response register, and the request is held for two core_clk edges
       before the access.
     - Locked testbench's skew_readback run and the class's setup slack at
       both grades, not run.
   * - 34
     - Ingress pair words overwritten before the operand registers take
       them. With the take moved to the choice edge (-2) and pairs two
       cycles apart, the next pair's take falls at this pair's edge 0,
       before the operand load at edge 1.
     - high
     - The take stays in the cycle before edge -1 and the pair words are
       loaded at edge -1 as in release 1.1. The pair register is cleared
       by a take, so the next take loads at edge +1 at the earliest.
     - RTL assertion that no pair is taken in the cycle after a take, seen
       to fire with the register not cleared. Codes, workload and
       backpressure runs at both grades (run). Model variant of a pair
       register not cleared (run).
   * - 35
     - Registers at the end of the decision cone still fail: run 24's
       slacks less 101.1 ps give -72.8 to -28.1 ps at ``oldest_q``,
       ``accumulator_context_q``, ``accumulator_busy_q``, ``busy_q``,
       ``ready_q`` and ``barrier_q``, and -23.7 ps at
       ``gen_context[*].next_context_q``.
     - high
     - Every input of the butterfly decision comes from flops: the pair
       register and its banks, the egress choice a cycle ahead, each
       context's registered bank conflicts, and an age mask instead of
       the rotation by ``oldest_q``. The picks select by one-hot AND-OR.
       ``busy_q`` and ``oldest_q`` change at an egress choice only.
     - Placed timing at 833.3 ps and 937.5 ps of every class, at placement
       and after the clock tree (runs 27 and 28). Every class has +30.1 ps
       or more at 833.3 ps after the tree on run 27 (run). On run 28, merged
       with the datapath change, scheduler issue has +26.1 ps and every
       other class +38.4 ps or more (run).
   * - 36
     - A registered gate enable moves the fill shifts one edge later. The
       first shift then takes a stale next position, and the first
       operation issues one cycle early (word 0 of context 0 read at 8
       before its write).
     - medium
     - The shift stays at the edge after the decision. The gate enable
       comes from flops as a superset of the shift (ready, filling, or
       the next column start's context), and the shift selects the flops'
       inputs, so fill, start and readiness are those of release 1.1.
     - RTL assertion that a context shifts only with its gate open, seen
       to fire without the ready flag. Codes run (first column of each m
       after reset and after idle) and workload run (contexts reused under
       load) at both grades (run).
   * - 37
     - The model does not model the change: it sees beats one cycle early,
       frees the egress credit at skid entry, allocates at the first beat,
       and two of its tests (read to write 5, decision to write 6) cannot
       fail. With the RTL's lag, credit and allocation, 32+8 gives 1.257
       cycles per beat.
     - medium
     - The model takes the ingress lag, the egress lead and the free delay
       as parameters, counts the skid as the RTL does and allocates at the
       first pair. Release 2.0 gives 1.246 for 32+8. The two tests are
       replaced by tests of each effect and of its wrong variant, and read
       to write is left to the bank latency check. With the bank map fixed
       (row 43) the model gives 1.268 for 32+8, the RTL's figure
       (``python3 model/schedule.py``), and the tests of each effect are
       tied to a traced RTL run (row 44).
     - Model tests (run). Bank latency check on the placed netlist of run
       27, 5 to 6 cycles (run). The bank_write_late fault, caught by the
       workload run's bank assertion (run).
   * - 38
     - Egress rate misstated: with the choice register a read holds its
       credit four cycles (three in release 1.1), so egress reads two
       words in five cycles, not two in three.
     - low
     - Stated so in the change note and the interface specification.
     - Model test of the read spacing of a 1+16 column (run). Workload run
       and the backpressure run's 1+16 stripe with sink stalls at both
       grades (run).
   * - 39
     - Egress tag and last flag sampled from ``head_q[oldest_q]`` in the
       address cycle: after a column's last egress choice ``oldest_q`` has
       moved, so the last parity beat carries the next context's index and
       loses tlast.
     - medium
     - The egress choice register carries the row, parity index and last
       flag, and the tags follow it by two further registers.
     - Codes and framing runs with sink stalls, and the backpressure run,
       at both grades (run).
   * - 40
     - Reset and scan of the new registers not stated. A registered gate
       enable without ``| rst`` leaves the gate open one edge after reset,
       and the valid bits of the new registers need a reset.
     - low
     - Every gate keeps ``| rst``. The new registers are listed with their
       reset values and chains in the change note. Valid bits, masks and
       the allocation flag are reset, and the age mask resets to all ones.
     - Four-state reset run on the RTL and on the placed netlists of runs
       27 and 28, core_reset and both_resets runs at both grades, and scan
       shift simulation of the eight chains on those netlists (run).
   * - 41
     - The failing cases quoted for the draft rows do not reproduce on the
       committed model.
     - low
     - The wrong variants and their reports in the change note were
       regenerated from the committed model, and each is a test.
     - Model tests (run).
   * - 42
     - The note puts the pair register and the allocation flag at edge -2
       where they are at -3, and names no section of the specification.
     - low
     - Edges are given for the revised registers (the pair register, the
       allocation flag and the egress choice at -2), and sections 3.3,
       3.4 and 4.5 of the specification and the egress section of the
       interface specification are updated.
     - Document change, no test.
   * - 43
     - The schedule model does not reproduce the RTL's timing: for 32+8
       over 64 columns it gives 1.246 cycles per beat where the RTL gives
       1.268 on the same measure (first beat to last parity beat), so the
       RTL misses the model's own bar of 1.25, and a lone 32+8 column takes
       119 cycles in the RTL against the model's 120. 48+16 and 48+4 agree.
     - medium
     - Closed. A cycle-by-cycle comparison of a traced RTL run with the
       model showed the first difference at a bank conflict: the model's
       bank map left out the w[5] and x[2] terms of bank[2:1] (section
       3.4), which the RTL has. With the map fixed the model gives the
       RTL's 1.268 for 32+8 over 64 columns from context 0, 119 cycles for
       a lone 32+8 column and 1.1949 on the interface's measure, so the
       RTL loses no cycle against the model. The model's bar of 1.25 is
       then missed by release 1.1 (1.256) and release 2.0 (1.268) alike,
       and its test now holds the interface's target of 1.35.
     - ``make schedule-compare``, six phases of the traced schedule run
       equal to the model event for event, and ``make sim-codes``, 288
       phases of all 144 codes, each seen to fail on its case (``make
       schedule-compare-case``, ``make sim-codes-case``). Both in CI (run).
   * - 44
     - Some model tests cannot fail on an RTL change: the pair register's
       not-cleared variant raises on a hard-coded condition, and the tests
       of the ingress lag, the free delay and the egress credit compare the
       model with its own parameters.
     - medium
     - Closed. ``make schedule-figures`` writes the RTL's first pair after
       a beat, pair spacing, egress spacing, context reuse and six cycle
       spans from the traced schedule run, and each test runs the model
       on the traffic of the figure's phase and compares both the result
       and its parameter with the RTL's figure. A missing or unreadable
       figure file fails them. The pair register is now modelled as a
       register, and a pair offered twice is refused.
     - ``make model`` and ``make model-cases`` (every figure moved by one,
       one left out, no file), in CI (run). On patched RTL copies, not
       kept, a column start one cycle late failed the first pair test (4
       against 3), the allocation flag one cycle late the context reuse
       test (3 against 2) and a single egress credit the egress test (10
       against 5), each with the span test. A pair register not cleared
       fails the run's own RTL assertions (run).
   * - 45
     - The registered conflict flags are not in the model, so only the
       RTL assertion guards them.
     - low
     - Closed. The specification says so (section 11.2). The assertion
       fired on a copy of the RTL with the same-cycle egress mask left out
       of the read conflict flags ("context 3 bank conflict registered
       wrongly"), and that copy is now the fault conflict_egress_dropped of
       the sign-off's faults check in both configurations.
     - RTL assertion in every bench run (run). On the fault, all twelve
       runs of ``make sim`` fail with that assertion, a bank accessed twice
       and parity errors (run), and the faults check of both
       configurations (``--only faults``) catches it in the bench's
       workload run by that assertion (run).
   * - 46
     - The reset term of the context gate enables clocks nothing: with
       ready, fill and the pair register cleared one edge into reset, no
       context shifts, so the term has no effect, which is why mutant 27
       survives.
     - low
     - Kept, since section 4.5 forces every gate on in reset, and stated
       as having no effect on these gates in section 8.2.
     - None possible while no behaviour depends on it.
   * - 47
     - Busy flags said to change only at an egress choice, where a column
       start sets them too; bank read to write given as 5 in some places
       and 5 to 6 in others.
     - low
     - Busy flags are cleared only at an egress choice. The pipeline reads
       at edge 0 and writes at edge 5; the own check's 5 to 6 cycles
       counts the register stages from the SRAM's read data to its write
       data and is a structural bound.
     - Document change, no test.
   * - 48
     - No RTL run covers every valid (k, m); that claim holds for the
       model only.
     - low
     - Closed. ``make sim-codes`` runs every valid code through the second
       testbench, six columns with both ports free and four with the
       model's gaps, checks every parity beat against the model's vectors,
       every phase's events against the schedule model, at most two parity
       beats in five cycles and pairs two cycles apart. It took 12 s.
     - ``make sim-codes`` in CI, and ``make sim-codes-case``, which fails
       it with one egress credit on a copy of the RTL (run).
   * - 49
     - The skew table's 912 flops (``make synth``, cells_by_unit.rpt) take
       every core_clk edge, though only a SKEW write loads them, once for
       each of the 32 words in the workload run and never in a stripe.
     - medium
     - A gate on skew_write, a register in rs_regs, with the write select
       kept on the D side (specification, section 4.5).
     - Assertion that the table is written only through an open gate,
       seen to fire on the skew_gate_late fault, which fails the bench in
       both configurations (run). Workload, random_skew and skew_readback
       runs at both grades (run).
   * - 50
     - The beat queue's 1,024 data flops are clocked in every cycle, though
       one entry at most loads per accepted beat.
     - medium
     - Four gates, one per entry, each open while a one-hot write pointer
       (write_select_q) selects its entry, with the push on the D side. The
       36 tag flops stay on core_clk, since they feed pair forming and the
       scheduler's bank choice a cycle ahead. A build with the tags gated
       too synthesized to 21,932.7 um2 with 4,313 SLVT cells (``make
       synth``), and was dropped.
     - Assertion that a push finds its entry's gate open, seen to fire on
       the queue_gate_pointer fault, which fails the bench in both
       configurations (run). Every locked run and the extra bench's
       ingress run at both grades (run).
   * - 51
     - The 512 pair word flops are clocked in every cycle and load only at
       a take, at most every second cycle.
     - medium
     - A gate on pair_valid, a register, with the take kept on the D side,
       since the take also weighs the allocation flag. The pair handshake
       and the load at edge -1 are unchanged.
     - Assertion that a take finds the gate open, seen to fire on the
       pair_gate_column_start fault, which fails the bench in both
       configurations (run). Codes, workload and backpressure runs at
       both grades (run).
   * - 52
     - The egress spare's 263 flops are clocked in every cycle and load
       only when a parity word meets a held output register, which a free
       sink never does.
     - medium
     - A gate on data_valid and output_valid_q, a superset of the load
       because the spare is full only while the output register is, with
       the load on the D side, since it depends on m_axis_tready.
     - Assertion that the spare loads only through an open gate, seen to
       fire on the spare_gate_own_valid fault, which fails ten of the
       twelve runs of ``make sim`` (run). Backpressure run and the extra bench's
       egress run at both grades (run).
   * - 53
     - The five event counters (165 flops) are clocked in every cycle.
       STRIPES and ERRORS seldom count, and a clear is known only in the
       cycle of its access, from the request synchronizer, too late for
       a gate enable.
     - medium
     - A gate per counter on its event or its own bit of clear_pending_q,
       which the clearing write loads at its access. Each selected counter
       loads zero at the next edge, which drops the events of the write's
       own cycle as well, and an assertion holds that no access falls in
       that cycle (specification, section 4.3).
     - Assertion that an event or a deferred clear finds the gate open,
       seen to fire on the counter_clear_gate fault, which fails the
       registers and ring_reset runs of ``make sim`` (run). Registers run at both grades,
       with clears between traffic (run).
   * - 54
     - A gate outside rs_clock_gate misses the test enable, and a gate
       closed during reset keeps its flops from the reset edges.
     - high
     - Every new gate is an rs_clock_gate with scan_en on its test enable
       and the synchronized reset ORed into its enable.
     - The RTL as written. core_reset and both_resets runs at both grades
       (run). No test can see the reset term where the D side holds the
       flops or the data are reloaded before use, as finding 46 says of
       the context gates. Four-state reset check on the RTL and the placed
       netlist, and scan shift through the eight chains of the placed
       netlist (``make check-reset-x`` and ``make check-scan-shift`` on
       8_resize.v, run).
   * - 55
     - An enable with a port term, or with logic of the load's own cycle,
       would eat the ingress or egress port budget or the gate enable
       class.
     - high
     - Every enable is a register (skew_write, write_select_q, pair_valid)
       or registers through one gate (data_valid and output_valid_q; event
       or the counter's bit of clear_pending_q). s_axis_tvalid,
       m_axis_tready and the allocation flag stay on the D side.
     - Placed timing after the clock tree (finding 61): the worst path to
       every new ENA pin starts at a register or at the synchronized reset
       (run).
   * - 56
     - A gate that closes while the block is disabled would stop STALLS,
       which counts then, or a write of CODE or SKEW.
     - high
     - No new gate follows enable. The counters and the skew table open on
       their own events, and the egress output register, the register file,
       the code registers and the ring node stay on their free-running
       clocks.
     - Registers and disable runs, and the extra bench's gating run, at
       both grades (run).
   * - 57
     - A register kept through a reset loses its contents when reset opens
       its gate and nothing holds it on the D side.
     - high
     - The skew table keeps its write select on the D side, and its
       entries are checked to hold at every edge of the gate but a write
       of their word. The counters keep their values through a ring reset,
       which their gates do not see. No other new gate serves a register
       kept through a reset.
     - The skew_hold_removed fault fails the bench in both configurations
       on that check (run). With the select kept and only the strobe
       dropped the table would still hold, because skew_word and skew_data
       always hold the last accepted write, so that variant can fail no
       test.
   * - 58
     - A gate without a check of its own can lose a load silently until a
       stripe's parity shows it.
     - medium
     - Each new gate has an assertion that its flops never need an edge
       while it is closed, and a fault in tests/faults/ listed in both
       sign-off configurations.
     - ``signoff run --only faults`` with each configuration: 11 of 11
       faults caught, each new one on its own assertion (run).
   * - 59
     - A gate that needs the distance from issue to bank write, the pair
       handshake or the hazard window changed reopens the schedule rules.
     - high
     - None of them changed. The pair words still load at the take, and
       the scheduler is untouched.
     - Workload run, 1.1949 cycles per beat as before, and the extra
       bench's hazard run at both grades (run).
   * - 60
     - The floorplan's 51.6% leaves the cells about 70 um2 before the
       tolerance ends at 52%.
     - medium
     - The gates add the ICGs, the one-hot pointer and clear_pending_q:
       66,827 cells and 21,848.1 um2 against 66,683 and 21,840.8 um2
       (``make synth``).
     - Floorplan check of ``make layout``: 51.7% at the floorplan (run).
   * - 61
     - The clock gate enables class has little room at 833.3 ps, and an
       ICG sees its clock earlier than the flops behind it.
     - high
     - Each new enable is a register or one gate from registers.
     - Placed timing after the clock tree at 833.3 ps (``make layout-9_cts``
       and ``make placed-classes`` on 9_cts.odb with propagated clocks): the
       new ENA pins have +191.6 ps or more, and the class +89.8 ps against
       +66.7 ps for the same flow on release 2.0's RTL (run). Not timed
       after routing.
   * - 62
     - The SRAMs' part of the power has no lever. Each bank is clocked and
       enabled only in a cycle with an access and every value is read
       exactly once, so the cut must come from the standard cells alone:
       3.74 mW of 35.22 at 937.5 ps and 4.43 mW of 38.83 at 833.3 ps.
     - high
     - The goals of release 2.1 (84.0 and 93.0 mW) are set from the
       standard cells' levers, and no change touches the banks.
     - Power breakdown by unit and class before and after, at both grades
       (``make power-breakdown``, runs 35 and 36, runs/power_2_1.rst).
   * - 63
     - Stopping the block while it is disabled would stop STALLS, which
       counts then, and CODE written while disabled would not reach the
       ingress code registers. The idle phases are about 3 mW of the
       1.2 GHz measure, so the cut is sought in the stripes.
     - high
     - No gate follows the block's enable (row 56).
     - Registers and disable runs of the locked testbench at both grades
       (run), and the breakdown of the stripes and the rest of the run.
   * - 64
     - A gate enable one cycle ahead cannot serve a beat-queue entry, which
       loads on the stream handshake of its own cycle, or the egress output
       register, which loads in every workload cycle.
     - medium
     - Enables are registers or registered supersets of the load with the
       load kept on the D side, no port reaches an enable, and the egress
       output register stays ungated (rows 50, 52 and 55).
     - Placed timing of the new enable pins (row 61), and the sign-off's
       timing at both grades (run).
   * - 65
     - A gate forced open during reset can overwrite a register that must
       keep its value through a reset, such as the skew table.
     - medium
     - The skew table keeps its write select on the D side and is checked
       to hold at every edge of its gate but a write of its word (row 57).
     - The skew_hold_removed fault in both configurations (run), and the
       core_reset and both_resets runs.
   * - 66
     - Release 2.0's commit keeps its own limits without the power goal,
       so its sign-off cannot pass beside the present lock.
     - low
     - The README says how release 2.0 is rebuilt and what the rebuild
       reproduces, and the power goals stay pending until they are met.
     - Run 35: a clean clone of 4756738 with no lock beside it rebuilt the
       layout byte for byte (12_final.odb as in run 31) and gave SIGNOFF
       PASS in both configurations at 87.74 and 97.43 mW.
   * - 67
     - Release 2.1 clears a counter with no event one edge later through the
       single clear_pending_q, so a pending bit for each counter would take
       four spare flops. A flop's clock comes from a leaf net on M4 and
       above, so it needs new M5 and V4 shapes, and an ECO route that
       re-lays every touched net whole also moves neighbours and clock
       trunks, so the held masks would change.
     - high
     - The change reads its counter mask from the ring node's request
       data, which is held from the request toggle until the acknowledge
       has been seen, so it takes no flop. Every untouched net, and the
       kept wiring of a touched one, is held as special wiring in a scratch
       session from the DEF; only the new connections are routed, on M2 to
       M4, and spliced back. The masks that differ are measured from the
       two GDS files. Release 2.3, a new layout, registers the mask at the
       access in a pending bit for each counter (row 75).
     - The frozen check of both ECO configurations with the held masks
       listed, and the mask comparison of the two GDS files
       (``make eco-masks``). The bench assertion that the request data hold
       in the cycle after a clearing write (case request_data_unheld).
   * - 68
     - Unused spare flops with tied clocks stop the flow's setup check on
       unclocked register pins, and the floorplan and scan check reports
       each as on no clock port and on no chain.
     - high
     - The spare stage writes the list of spares. The setup check, the
       floorplan and scan check and the equivalence job accept exactly the
       listed flops, by name and count and with CLK, D, SI and SE on a tie
       cell, and hold every other flop as before.
     - CI's layout, floorplan and equivalence steps on release 2.2, and the
       cases with an unlisted unclocked flop that each must fail on
       (``make layout-setup-case``, ``layout-check-cases``,
       ``equivalence-spares-case``).
   * - 69
     - A 30 um pitch in the band leaves an ingress framing register near
       the left pin edge about 20 um from the nearest cluster, over the
       15 um reach.
     - medium
     - The band's grid is 8 x 3 clusters at 20.4 x 20.0 um and the lower
       arm's 5 x 4 at 19.0 x 21.9 um, 44 clusters in all (specification
       section 13.1).
     - The spare check's distance from each of the 2,166 control registers
       to its nearest cluster (``make spares-check``): worst 14.5 um on the
       final layout of the spare branch at 6ed607f, and its case.
   * - 70
     - Clearing ERRORS after handling an error can lose the next one: an
       error between the driver's read and its clear write is cleared
       unseen while STRIPES counted it.
     - medium
     - The request's reason, not its function, changes: the driver clears
       the traffic counters at the start of a window and keeps ERRORS and
       STRIPES as running totals. A clear still wins over an event of its
       counter in the same cycle.
     - The interface specification's counter section, and the second
       testbench's counter_clear run, which clears each bit in traffic with
       the other counters checked as running totals.
   * - 71
     - Spares add about 100 um2 to 18,770 um2 of free area, which would
       move the floorplan figure out of the floorplan check's band, while
       that check reads the floorplan before the spares exist.
     - low
     - The floorplan utilization stays 51.7% by definition; the spares'
       area is reported on its own and in the placed and routed
       utilization.
     - The floorplan check as before, and the spare count and area in the
       spare check and the placement log (100.3 um2, placed 59.8%).
   * - 72
     - The change: CONTROL bits [6:2] clear one counter each (release
       2.2.1), made in metal and via masks alone on release 2.2.
     - medium
     - eco/counter_clear_rtl.patch; the ECO maps it onto free spares near
       the registers unit by query and reroutes only the touched nets.
     - The patched benches (13 and 6 runs), the faults
       counter_clear_bits_swapped and counter_clear_mask_all, and the
       sign-off of both ECO configurations.
   * - 73
     - The write's own clear term comes through the ring node's address
       decode, the latest path of the registers unit. Copied for each
       counter onto spares it passed five spare levels and missed setup at
       SS by 260.5 ps (run 51).
     - high
     - Bits [6:2] act through the deferred clear alone, so that term stays
       on release 2.2's cells and the mask enters through the pending
       register. The map keeps every gate whose inputs do not change,
       places the cells of the counters' released paths first, and shares
       one buffer near a register among its new loads.
     - Setup +7.6 ps at 833.3 ps in the sign-off command's slack check of
       run 52's build. The patched benches and the assertion that no access
       meets clear_pending_q, which holds that no read falls between a
       write and its deferred clear.
   * - 74
     - A net routed again by the ECO loses its M5 wiring, and the new pin
       vias' M1 pads can stand outside a cell's pin, so V4, M5 and M1
       would be remade as well.
     - medium
     - A routed-again net keeps its wiring on M5 and above as pins of the
       scratch route, and the route keeps pin vias inside the M1 pins.
     - ``make eco-masks`` on run 52: V1, M2, V2, M3, V3 and M4 alone. The
       frozen check still counts the new pin vias' pads as M1 changes,
       which stands in signoff/pending as an item of the sign-off command.
   * - 75
     - Every counted event is registered once in ingress or egress, so at a
       register access the counters see the port event of the cycle
       before. A clear at the access with a deferred clear that loads the
       next event counted the event of the write's own cycle (PARITY 1 and
       BEATS 4 where 0 and 3 are due), and a counter read at the access
       missed the event still in its event register (interface
       specification, sections 4.3 and 7).
     - high
     - The clear mask is registered at the access (clear_pending_q, one bit
       for each counter) and each selected counter loads zero one edge
       later, and counter reads are answered one cycle after the access.
       No ring_clk register reaches a gate enable any more, so the func
       constraints need no crossing bound. Release 2.3 lays the change out
       anew (specification, section 14).
     - The second testbench's counter_timing and counter_clear runs, which
       fail on release 2.2.1's RTL and pass on release 2.3's at both
       periods, and the faults counter_clear_event_kept and
       counter_read_early in both configurations (runs 65 and 67).
