..
   ============================================================================
   changes_2_0_scheduler.rst
   Split issue decision and pair look-ahead for 1.2 GHz
   ============================================================================

==============================================
 rs_encoder 2.0 scheduler and ingress changes
==============================================

1 Design
========

The scheduler of release 1.1 makes its issue decision and selects the bank
addresses in one cycle. Release 2.0 splits that cycle in two. In the
decision cycle the scheduler chooses the operations of both units, the
ingress pair and the egress read, and writes the choice into a new choice
register at edge -2. In the address cycle that follows, the bank address,
enable and read select registers (edge -1) and the unit control registers
take one level of selection from the choice register. The SRAM read stays
at edge 0 and the write at edge 5, so bank read to bank write stays at 5
cycles. Issue to write grows from 6 to 7 edges.

rs_ingress presents the pair from registers. Its pair register is written
at every edge from the beat queue as it stands in that cycle, and holds the
pair's valid, framing fields, banks and bank mask. The scheduler's per-context
clock gates take their enable from a register written in the decision cycle.
Nothing changes at the ports, in the register map or in the datapath.

2 Paths addressed
=================

The classes below fail at 833.3 ps and are addressed by this change. The
slacks are those of the sign-off of release 1.1's layout (run 24, SS) and
that figure less 101.1 ps.

===================== ============ ============ ==================================================
Class                 At 937.5 ps  At 833.3 ps  Worst paths
===================== ============ ============ ==================================================
scheduler issue       +17.3        -83.8        ``u_ingress.active_q`` and ``u_scheduler.oldest_q[2]``
                                                to ``u_scheduler.bank_read_address[*]``
clock gate enables    +34.6        -66.5        ``u_scheduler.oldest_q[2]`` and ``u_ingress.active_q``
                                                to ``u_scheduler.gen_context[*].u_gate`` ENA
===================== ============ ============ ==================================================

The issue cone of release 1.1 runs as follows. ``active_q`` selects the
pair's chunk, index and code between the pair state and the queue head,
the pair's banks are the parity and XOR of the word and the context
(``word_bank``), and the pair's bank mask blocks the butterflies whose
writes meet it (``eligible``). The age-ordered pick of the first context
(``oldest_set``, rotated by ``oldest_q``) then selects the companion pick of
the second, the two picks select a head operation each out of eight, and
the bank fields of those operations route the rows to the bank address
registers. The per-context gate enables (``advance``) come from the same
picks.

Every ENA pin of the clock gate class under +100 ps at 937.5 ps is one of
the eight context gates. The other gates pass at 833.3 ps and stay as they
are.

===================================== ============ ============ ================================= ===============================
Gate                                  At 937.5 ps  At 833.3 ps  Worst start                       Decision
===================================== ============ ============ ================================= ===============================
context operations (8)                +34.6        -66.5        ``u_scheduler.oldest_q[2]``       enable from a register
unit 0 product registers              +110.1       +9.0         ``u_core_reset.reset_q``          unchanged, reset tree per region
bank clock (``gen_bank[4]``)          +139.8       +38.7        ``u_scheduler.bank_read_enable``  unchanged
bank write register (bank 7)          +144.4       +43.3        ``u_core_reset.reset_q``          unchanged
===================================== ============ ============ ================================= ===============================

The figures at 937.5 ps are read from the sign-off timing of run 24 (mode
func, SS). The unit gate's only failing start would be the synchronized
reset, which the reset tree of release 2.0 shortens for every endpoint.

3 New registers
===============

The registers that the change adds or moves are listed below, with the
edge at which each is written. Edges are counted from the SRAM read as in
the specification's pipeline.

================================ ====== ===================================================
Register                         Edge   Value
================================ ====== ===================================================
rs_ingress pair register         -2     valid, column start, stripe end, k, m, chunks,
(``pair_*_q``)                          chunk, index, beats taken, banks a and b and bank
                                        mask, from the queue and pair state of the cycle
scheduler allocation flag        -2     busy flag of the context that the next column start
(``allocate_busy_q``)                   takes, from the busy flags of the cycle
choice register                  -2     per unit, valid, pair, context; egress valid and
(``choice_*_q``)                        context
context taken flags              -2     the context was chosen in this decision
(``taken_q``)
context gate enables             -2     taken, fill or start of the context
(``gate_enable_q``)
bank address, enable, read       -1     one level of selection from the choice register
selects, unit control                   and the heads of the chosen contexts
================================ ====== ===================================================

The pair register is written from the queue's registers only, never from
the beat accepted in the same cycle, so the ingress port paths keep their
length. It is cleared at the edge of a take. The pair after a take is then
formed in the cycle after it and is valid two cycles after the take, which
is when the pair spacing allows the next take anyway.

The pair's banks depend on its context. The scheduler passes the context
that the pair will take (the allocation pointer for a column start, the
column's context otherwise), both from registers. The allocation pointer
moves only at a column start, and a column start is never followed by
another one because every column has at least two pairs.

A chosen context shifts its operations at the edge after the choice, on
the gate enable written at the choice. In the cycle between, its head
register still holds the chosen operation, which the address cycle reads,
and the decision offers the context's next operation in its place. The
readiness register follows the offered operation.

4 Effect on the schedule
========================

The effects on issue, the pair handshake, the hazard window and the bank
distance are listed below.

================================ ========================== ==========================
Item                             Release 1.1                Release 2.0
================================ ========================== ==========================
decision to SRAM read            1 cycle                    2 cycles
bank read to bank write          5 cycles                   5 cycles
issue register to bank write     6 edges                    7 edges
writes checked by the decision   stage 4                    stage 3
group release and chunk count    stage 4                    stage 4
hazard window (producer's read   6 cycles                   7 cycles
to its successor's first read)
operations a context can issue   1 a cycle                  1 a cycle
pair formed from                 beats queued by the cycle  beats queued by the cycle
                                                            before
pairs taken                      1 in 2 cycles              1 in 2 cycles
freed context seen at a column   next cycle                 one cycle later
start
egress reads in flight           2 edges                    3 edges
================================ ========================== ==========================

The decision looks one cycle further ahead, so it checks the writes that
land at its read edge one stage earlier in the scheduler's pipeline. The
group release and the chunk count stay at stage 4, as in release 1.1, so
a successor reads two edges after its producer's last write and the hazard
window is one cycle wider. Releasing from stage 3 would keep the window's
width but gives the same 32+8 figure in the model (section 5), so the
release logic is left as it is.

The egress credit counts one more read in flight, so the 2-entry skid
limits egress reads to two in three cycles. A 32+8 column needs 8 egress
reads in about 40 cycles, so this only lengthens its residency.

The RTL assertions stay in the address cycle. There the writes at the read
edge are those of stage 4, as in release 1.1, so the assertions check with
stage 4 what the decision ensured from stage 3 a cycle earlier.

5 Model results
===============

model/schedule.py takes the issue pipeline as a parameter (``--pipeline
1.1`` or ``2.0``). For release 2.0 it reads one cycle after the decision,
takes the landing writes from stage 3 and the release from stage 4, forms
pairs from the beats queued before the cycle, frees a context for a column
start one cycle late and counts egress reads one edge longer in flight. The three
rules are checked on every access. The figures below were given by the
commands that follow.

.. code-block:: sh

   python3 -m unittest discover -s model -p 'test_*.py'
   cd model
   python3 schedule.py --pipeline 2.0
   python3 schedule.py --pipeline 2.0 --k 48 --m 16 --columns 32
   python3 schedule.py --pipeline 2.0 --k 48 --m 4 --columns 32
   python3 schedule.py --pipeline 2.0 --all

Throughput for sustained stripes, from the first accepted beat to the last
parity beat, is listed below in cycles per beat, with bank read to bank
write in cycles.

==================================== ========== =========== ========== =============
Pipeline                             32+8 (64)  48+16 (32)  48+4 (32)  Read to write
==================================== ========== =========== ========== =============
release 1.1                          1.225      1.766       1.031      5
release 2.0                          1.235      1.785       1.036      5
release 2.0, release from stage 3    1.235      1.787       1.033      5
release 2.0, freed context at once   1.241      1.798       1.036      5
==================================== ========== =========== ========== =============

The last two rows are alternatives that were modelled and not taken.
Sustained 32+8 stays under the model's bar of 1.25 cycles per beat and
under the target of 1.35. Interactions of the late view of a freed context
with the longer issue pipeline move the figures by a few thousandths either
way. A single 32+8 column takes 119 cycles from its first beat to its last
parity beat, against 107, because every group boundary waits one cycle
more.

Every valid (k, m) keeps the three rules over 6 columns without stalls and
over 4 columns with gaps at both ports (source idle one cycle in three,
sink idle three cycles in five), and every access reads its word five
cycles before writing it back. The model also rejects each wrong variant
below on the code given.

=========================================== ========= ==========================================
Variant                                     Code      Model's report
=========================================== ========= ==========================================
landing writes from stage 4                 32+8      bank 2 used twice at 16: pair write and
                                                      read
context offers its taken operation again    32+8      word 12 of context 0 read at 37 before
                                                      its write
pair bank mask of the previous pair         32+8      bank 7 used twice at 32: pair write and
                                                      write
release from stage 1                        5+4       word 61 of context 0 read at 22 before
                                                      its write
=========================================== ========= ==========================================

Release from stage 2 passes every code, because the bank rule already
stops a read of a bank at the edge at which that bank is written. Stages 3
and 4 keep the first rule without help from the third.

6 Risks
=======

The risks of the change and their handling are listed below.

==================================================== ==============================================
Risk                                                 Handling
==================================================== ==============================================
decision cone still too long at 833.3 ps, since      trial synthesis of the scheduler at 833.3 ps
readiness, accumulator and barrier registers stay    before the layout; the offered operation is a
at its end and the offered operation adds a select   select by a register, off the pick
bank word function in two modules                    one function in a package shared by
                                                     rs_ingress and rs_scheduler
pair register not cleared at a take                  pair spacing is then the only guard; a
                                                     testbench run with back-to-back pairs and
                                                     an RTL assertion that no pair is taken twice
egress tags and credits off by one cycle             egress tags follow the read by three edges;
                                                     sink stalls in the locked testbench
chosen context's head shifted before the address     the shift enable is the choice itself, one
cycle reads it                                       edge later; RTL scoreboard assertions
throughput of 48+16 falls by 1.2%                    no target for 48+16; 32+8 within its bar
hold at the new choice and pair registers            flow's hold repair at FF, as for every
                                                     register-to-register path
==================================================== ==============================================

The model does not cover the RTL's own cycle of the ingress queue, its
allocation at the first beat rather than at the first pair, or the
scheduler's credit count against rs_egress. These are covered by the locked
testbench and the RTL assertions.

7 Design review rows
====================

The rows below are drafts for doc/design_review.rst, written as the cases
that the change must answer. Their numbers follow the findings of the plan
of release 2.0, and none is covered yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The decision reads its head one cycle before the address cycle. A
       context chosen at cycle d still holds the chosen operation in its
       head register at d + 1, and offering it again reads a word twice
       (32+8, word 12 of context 0).
     - high
     - A chosen context offers its next operation until its head shifts,
       one edge after the choice.
     - Schedule model (stale head variant rejected); RTL scoreboard
       assertions and locked testbench, not run.
   * - 35
     - The decision reads one cycle earlier, so the writes of stage 4 land
       one edge before its read. Checking them lets a read meet a write in
       one bank (32+8, bank 2 at cycle 16).
     - high
     - The decision checks the writes of stage 3. The release and the
       chunk count stay at stage 4, one cycle later than needed.
     - Schedule model over every valid (k, m), with and without stalls;
       RTL bank assertion, not run.
   * - 36
     - A pair register that keeps the previous pair's banks lets a
       butterfly write the pair's bank at the same edge (32+8, bank 7 at
       cycle 32).
     - high
     - The pair register is rewritten at every edge from the queue and
       cleared at a take, and its banks use the context that the pair
       will take.
     - Schedule model (stale mask variant rejected); locked testbench, not
       run.
   * - 37
     - With one more read in flight, the egress credit of 2 limits egress
       to two reads in three cycles and a column stays resident longer.
     - low
     - Accepted. Sustained 32+8 gives 1.235 cycles per beat in the model.
     - Schedule model; workload run of the locked testbench, not run.
