..
   ============================================================================
   changes_2_0_scheduler.rst
   Scheduler and ingress changes for the 1.2 GHz grade
   ============================================================================

==============================================
 rs_encoder 2.0 scheduler and ingress changes
==============================================

1 Design
========

The scheduler of release 1.1 decides every issue of a cycle and selects the
bank addresses in one cycle, and that cycle started at rs_ingress's beat
queue and at the egress credit. Release 2.0 keeps the issue pipeline of
release 1.1 for butterflies and ingress pairs, and takes every input of the
butterfly decision from flops:

* rs_ingress presents the next pair from a pair register, formed from the
  beat queue of the cycle before and cleared by a take.
* The egress read is chosen one cycle ahead of the other choices, into an
  egress choice register that carries its bank, row, parity index and last
  flag to the bank address and to the egress tags.
* The pair's banks and each context's bank conflicts for the next cycle
  (its reads against the writes landing and the egress read, its writes
  against the next pair) are registered a cycle ahead.
* The age order is a mask register of the contexts at or above the oldest,
  and both picks are one-hot vectors that select the issue fields and the
  bank rows by AND-OR, with each context's rows by bank ready before the
  picks.
* Each context's clock gate is enabled from flops (the context is ready,
  filling, or the allocation target of a column start in the pair
  register), and the shift selects the inputs of the context's flops.

The SRAM read stays at edge 0 and the write at edge 5, so bank read to bank
write stays at 5 cycles and issue to write at 6 edges. The first design of
this change split the decision from the address selection with a choice
register for every unit. That split moved the pair take and the context
shift one edge and needed a second pair data stage, a re-timed fill and
readiness, and egress tags from the choice register, and its decision cycle
still ended in the pointers and busy flags that it updated. The design
above needs none of these, and nothing changes at the ports, in the register
map or in the datapath.


2 Paths addressed
=================

The classes below failed at 833.3 ps on a trial layout of the release 2.0
RTL before this change, timed after the clock tree on propagated clocks
with placement parasitics (run 26's sources, ``make placed-classes
TIMING_CLOCKS=propagated`` on its 9_cts database). Slacks are in ps.

====================== =========== =========== ======================================================
Class                  At 937.5 ps At 833.3 ps Worst path
====================== =========== =========== ======================================================
scheduler issue        +49.2       -51.9       ``u_scheduler.oldest_q[2]`` to
                                               ``u_scheduler.bank_read_address[12]``
clock gate enables     +57.7       -43.4       ``u_scheduler.oldest_q[0]`` to a context gate's ENA
registers and counters +94.6       -6.4        ``u_regs.stall_count_q[0]`` to ``stall_count_q[31]``
====================== =========== =========== ======================================================

The worst scheduler path ran through 35 cells. It started at the oldest
pointer or the ingress queue's read pointer, passed the egress credit and
bank, the ingress pair's valid and banks, the rotation by the oldest
pointer, both picks and the binary selects of the picked heads, and ended
at the bank address, issue and accumulator registers. The context gates
took their enables from the same picks. Both classes lose a further 30 to
40 ps to the clock tree, because the context gates' clock pins lie high in
the tree.


3 Pipeline and registers
========================

Edges are counted from the SRAM read of the operation chosen in the cycle
before edge -1, as in the specification's pipeline. The egress read is
chosen in the cycle before edge -2 and reads at edge 0 like the
butterflies chosen a cycle later.

The registers that the change adds are listed below. Every one is a
core_clk scan flop, stitched by location into the core chains (0 to 6) like
every other register. Fields without a reset are loaded in every cycle, or
are read only with a valid bit that is reset.

================================== ====== =========== =============================================
Register                           Edge   Reset       Value
================================== ====== =========== =============================================
rs_ingress ``pair_valid``          -2     0           a pair can be formed from the queue and the
                                                      pair state, and no pair was taken in the cycle
rs_ingress pair fields             -2     none        column start, stripe end, k, m, chunks,
(``pair_*``, ``pair_*_q``)                            chunk, index, words used and beats popped
``pair_bank_a``, ``pair_bank_b``   -2     none        banks of the pair in the pair register, from
                                                      the pair being formed and its context
``allocate_busy_q``                -2     0           busy flag of the context that the next column
                                                      start takes, one cycle late
``read_blocked_q``,                -2     none        per context, the next head's reads meet a
``pair_conflict_q``                                   landing write or the egress read, or its
                                                      writes meet the next pair's banks
``oldest_one_hot_q``               -2     context 0   the oldest context, one-hot, for the egress
                                                      choice
``age_mask_q``                     -2     all ones    contexts at or above the oldest
``egress_choice_q``,               -2     0           egress read chosen, and its bank as a mask
``egress_mask_q``
egress choice fields               -2     none        bank, row, parity index and last flag
================================== ====== =========== =============================================

``pair_spacing_q`` is removed, because the pair register is empty in the
cycle after a take. The egress tags gain one register stage, and the
context gates keep ``| rst`` on their enables, so the synchronized reset
clocks every context's flops as the specification requires.

The pair register is written from the queue's registers only, never from
the beat accepted in the same cycle, so the ingress port paths keep their
length. A take is still decided in the cycle before edge -1, the pair words
are loaded at edge -1 and the operand registers take them at edge 1. The
next pair is formed in the cycle after a take and can be taken one cycle
later, so its words are loaded at edge +1 at the earliest, at or after the
operand load.

The pair's banks depend on the context that it will take. The scheduler
works them out from the pair that ingress is forming (its chunk, index, m
and column start) and from the allocation pointer and column context that
will hold at the next edge.

A context shifts at the edge after the decision that picks it, as in
release 1.1. Its gate opens in every cycle in which it could shift, which
is a superset of the shift, and the shift selects between new and held
values at the flops. Fill, start and readiness are therefore those of
release 1.1.

The conflict flags follow a context's shift by a butterfly, a fill or a
start, and not its shift by an egress read, because the flags of a head in
its egress group are never used. That keeps the egress choice off these
flops.

The egress choice checks the writes of stage 3, which land at its read
edge, and the butterflies of the next cycle avoid its bank through
``egress_mask_q``. Its credit counts the choice register as a read in
flight, so a read holds its credit for four cycles (three in release 1.1),
and egress reads at most two words in five cycles with the sink always
ready. The egress address, tags and last flag travel with the choice,
since the oldest context has moved on after its last parity word by the
time the read is issued. The busy flags and the oldest pointer change only
at an egress choice, never at a butterfly pick.


4 Effect on the schedule
========================

The effects on issue, the pair handshake and the bank distance are listed
below.

=================================== =================== ===================
Item                                Release 1.1         Release 2.0
=================================== =================== ===================
butterfly decision to SRAM read     1 cycle             1 cycle
egress decision to SRAM read        1 cycle             2 cycles
bank read to bank write             5 cycles            5 cycles
writes checked by the decision      stage 4             stage 4, registered
                                                        from stage 3
writes checked by the egress choice stage 4             stage 3
group release and chunk count       stage 4             stage 4
pair formed from beats accepted     1 cycle before      2 cycles before
pairs taken                         1 in 2 cycles       1 in 2 cycles
freed context seen by a start       next cycle          one cycle later
egress credit held                  3 cycles            4 cycles
egress reads, sink always ready     2 in 4 cycles       2 in 5 cycles
=================================== =================== ===================


5 Model results
===============

model/schedule.py models both pipelines (``--pipeline 1.1`` or ``2.0``).
It counts the egress skid and the reads in flight as the RTL does and
raises on a skid overflow, sees a beat after the pipeline's ingress lag,
allocates a context when the column's first pair is taken, and sees a freed
context after the pipeline's free delay. The three hazard rules are checked
on every access. With the release 2.0 pipeline the model follows the RTL
event for event over all 144 codes (block specification, section 8.1). The
figures below were given by these commands, each also with ``--pipeline
1.1``:

.. code-block:: sh

   make model
   cd model
   python3 schedule.py --pipeline 2.0
   python3 schedule.py --pipeline 2.0 --k 48 --m 16 --columns 32
   python3 schedule.py --pipeline 2.0 --k 48 --m 4 --columns 32
   python3 schedule.py --pipeline 2.0 --columns 1
   python3 schedule.py --pipeline 2.0 --k 1 --m 16 --columns 1
   python3 schedule.py --pipeline 2.0 --all

Throughput for sustained stripes, from the first accepted beat to the last
parity beat, is listed below in cycles per beat, with the cycles from the
first beat of a single column to its last parity beat.

=================================== ========== =========== ========== ====== ======
Pipeline                            32+8 (64)  48+16 (32)  48+4 (32)  32+8   1+16
=================================== ========== =========== ========== ====== ======
release 1.1                         1.256      1.797       1.033      114    133
release 2.0                         1.268      1.804       1.035      119    142
=================================== ========== =========== ========== ====== ======

A third pipeline, which kept the egress choice in the decision cycle, was
modelled with the model's earlier bank map and not taken, because it
leaves the egress credit and bank in the decision cone. The model no
longer holds it. Sustained 32+8 misses the model's bar of 1.25 cycles per
beat on this measure in both releases (design review, row 43), and meets
the target of 1.35 on the interface's measure, where the model and the
bench both give 1.1949 over 256 columns (1.1903 in release 1.1). The
share of the egress credit in the loss against release 1.1 was not
measured with the fixed model. The worst valid
code is 1+16 at 51.0 cycles per beat (46.75 in release 1.1), where the
sixteen egress reads of each one-beat column set the pace. It has no
target.

Every valid (k, m) keeps the three rules over 6 columns without stalls and
over 4 columns with gaps at both ports (source idle one cycle in three,
sink idle three cycles in five). The tests also hold each effect of the
release 2.0 pipeline to the figure of a traced RTL run (the first pair of
a 32+8 column, the pair spacing, a freed context's reuse and the spacing
of a 1+16 column's egress reads), and the model rejects each wrong variant
below with the report given.

=============================================== ========= =============================================
Variant                                         Code      Model's report
=============================================== ========= =============================================
pair register not cleared by a take             32+8      pair 0 of column 0 taken twice at 4
egress choice checks the writes of its own      32+8      bank 5 used twice at 142: write and egress
decision cycle
egress bank not kept from the next butterflies  32+8      bank 5 used twice at 143: egress and read
egress credit without the choice register       1+16      egress buffer overflow at 142 (sink idle 15
                                                          cycles in 20)
pair bank mask of the previous pair             32+8      bank 7 used twice at 32: pair write and write
release from stage 1                            5+4       word 61 of context 0 read at 22 before its
                                                          write
=============================================== ========= =============================================

Bank read to bank write is not a model result, since the model takes it as
a constant. It is checked on the netlist by the bank latency check (at most
7 cycles), which the bank_write_late fault in tests/faults must fail.


6 RTL checks
============

The RTL asserts the rules below besides the three schedule rules. Each was
seen to fail the codes run of the testbench once on a copy of the RTL with
the fault given.

====================================================== ===============================================
Assertion                                              Fault that fired it
====================================================== ===============================================
no pair is taken in the cycle after a take, so the     pair register not cleared by a take
pair words stay until the operand registers load them
a context shifts only while its clock gate is open     gate enable without the ready flag
the registered bank conflicts of a ready context equal conflicts taken from the held head after a
those of its head                                      shift
the registered pair banks are those of the pair        pair index left out of the formed pair's word
register
====================================================== ===============================================


7 Timing
========

The change was built to the clock tree stage and timed by class at both
grades (runs 27 and 28, runs/scheduler_2_0_timing.rst). The three classes
that it addresses are listed below in ps at 833.3 ps, after the clock tree
on propagated clocks with placement parasitics. Run 27 is this change on
its own, and run 28 the change merged with the datapath change of release
2.0, whose design is larger.

====================== ============ ============ ============ ============
Class                  Before,      Before,      Run 27,      Run 28,
                       937.5 ps     833.3 ps     833.3 ps     833.3 ps
====================== ============ ============ ============ ============
scheduler issue        +49.2        -51.9        +30.1        +26.1
clock gate enables     +57.7        -43.4        +95.7        +113.9
registers and counters +94.6        -6.4         +144.7       +82.2
====================== ============ ============ ============ ============

Every other class has +30 ps or more at 833.3 ps on both layouts. The
worst scheduler paths are now the operation that a context works out from
its position (``ahead_context_q`` or ``m_code_q`` to ``next_context_q``),
which takes a whole cycle, then the conflict flags and the bank addresses
at the end of the picks. On run 28 the class is 3.9 ps short of +30 ps.


8 Verification
==============

The results of the checks run on the change, at commit 74d0fbf merged with
main's datapath change, are listed below.

================================== ===================================================================
Check                              Result
================================== ===================================================================
locked testbench, 833.3 ps         16 of 16 items pass, bench_cycles_per_beat 1.1949 (1.1903 before)
locked testbench, 937.5 ps         16 of 16 items pass, bench_cycles_per_beat 1.1949
second testbench                   ingress, egress, hazard, skew and gating runs pass
coverage                           916 lines less 2 and 337 branches less 1 reached (main's counter
                                   upper halves)
mutants                            28 of 30 caught over all modules, 20 of 20 in control logic
four-state reset                   passes on the RTL and on the placed netlist of run 28
scan shift                         8 chains, 0 mismatches, on the placed netlist of run 28
equivalence of the synthesized     equivalent
netlist
bank read to bank write            5 to 6 cycles on the placed netlist of run 28 (limit 7)
schedule model                     22 tests pass
faults (before the merge, 86394df) bank_write_late, bank_map_shared and skew_read_swapped caught
================================== ===================================================================

The two surviving mutants are a clock gate's test enable inverted, which
shows only in scan, and the reset term of a context gate's enable stuck at
0. The context flops hold no state that a reset must clear, since a
column start fills them before the context is ready, so no run can see the
second one. The faults check could not judge request_unsynchronized,
because the clock-domain crossing check does not run in that partial run
with or without the fault.
