..
   ============================================================================
   specification.rst
   Block specification of the erasure encoder
   ============================================================================

================================
 rs_encoder block specification
================================


1 Design overview
=================

rs_encoder turns a write stripe of k data shards into m parity shards of a
systematic Reed-Solomon erasure code over GF(2^16), on its way to flash. The
DPU carries two instances, mirrored, one for each 200 Gb/s port. The block
is implemented flat on ASAP7 with eight single-port 64x256 SRAMs (the work
banks) and runs on core_clk at 1.0667 GHz (937.5 ps), one eighth of the
transfer rate of the DPU's LPDDR5X-8533 memory. Its register ring node runs
on ring_clk at 100 MHz.

Data arrive on a 256-bit AXI4-Stream port, sixteen symbols of one shard per
beat, and parity leaves on a second one. Both are specified, together with
the register ring, the registers and the resets, in the interface
specification, which also gives the required throughput. At that rate the
block carries 202 Gb/s of data.

Parity is computed with the additive transforms of Lin, Chung and Han,
"Novel Polynomial Basis and Its Application to Reed-Solomon Erasure Codes"
(FOCS 2014), as given in its sections on the novel polynomial basis and on
encoding. Every butterfly of one word uses one twiddle from a
64-entry skew table, which software loads through the ring. Two butterfly
units of sixteen GF(2^16) lanes each do the arithmetic, and the eight banks
hold the words between transform stages and the parity accumulators. The
reference model (model/rs_model.py) is bit-exact to section 2 and is the
only definition of the output.


2 Code and field
================

2.1 Field and Cantor basis
--------------------------

The field is GF(2^16) with the polynomial x^16 + x^12 + x^3 + x + 1 (0x1100B).
Symbols are coordinates in a Cantor basis, in which beta_0 = 1 and beta_i,
for i = 1 to 15, is the root r of r^2 + r = beta_(i-1) whose coefficient of
x^0 in the polynomial basis is 0. The two roots of each step differ only in
that coefficient, so the rule picks exactly one. Symbol s stands for the
XOR of beta_j over the set bits j of s, and the sum of two symbols is their
XOR. The basis values, in the polynomial basis, are listed below.

======= ======== ======= ========
Element Value    Element Value
======= ======== ======= ========
beta_0  0x0001   beta_8  0x0712
beta_1  0x015e   beta_9  0x1b76
beta_2  0x001a   beta_10 0xad6c
beta_3  0x1cf2   beta_11 0x4640
beta_4  0x169a   beta_12 0xa79e
beta_5  0xbbac   beta_13 0xf2b4
beta_6  0xfde2   beta_14 0xf77a
beta_7  0x468a   beta_15 0x7fe2
======= ======== ======= ========

2.2 Multiplication by a twiddle
-------------------------------

The product of a symbol x by a twiddle t is computed in the polynomial basis
and converted back to Cantor coordinates. It is linear in x over GF(2), so
y = M_t x for a 16x16 bit matrix whose column c is the product t * beta_c.
Column c is the XOR, over the set bits j of t, of the constant products
beta_j * beta_c, all in Cantor coordinates. In hardware the matrix is a
256-bit word in which bit 16c + r is bit r of column c, and bit r of the
product is the XOR over c of (bit 16c + r of the matrix AND bit c of x).

2.3 Skew table
--------------

Entry e (0 to 63) of the skew table is W_i(v_(e+1-2^i)), where i is the
number of trailing zeros of e + 1, v_u is the field element of symbol u and
W_i is the normalized subspace vanishing polynomial, as defined in the
paper's section on the polynomial basis. With a Cantor basis this reduces to
the odd part of e + 1, less one, taken as a symbol.

.. code-block:: text

   skew[e] = ((e + 1) >> ctz(e + 1)) - 1

The model computes the table both
by the definition and by the formula and checks that they agree. The
standard contents are listed below, eight entries to a row.

======= ====== ====== ====== ====== ====== ====== ====== ======
Entries +0     +1     +2     +3     +4     +5     +6     +7
======= ====== ====== ====== ====== ====== ====== ====== ======
0-7     0x0000 0x0000 0x0002 0x0000 0x0004 0x0002 0x0006 0x0000
8-15    0x0008 0x0004 0x000a 0x0002 0x000c 0x0006 0x000e 0x0000
16-23   0x0010 0x0008 0x0012 0x0004 0x0014 0x000a 0x0016 0x0002
24-31   0x0018 0x000c 0x001a 0x0006 0x001c 0x000e 0x001e 0x0000
32-39   0x0020 0x0010 0x0022 0x0008 0x0024 0x0012 0x0026 0x0004
40-47   0x0028 0x0014 0x002a 0x000a 0x002c 0x0016 0x002e 0x0002
48-55   0x0030 0x0018 0x0032 0x000c 0x0034 0x001a 0x0036 0x0006
56-63   0x0038 0x001c 0x003a 0x000e 0x003c 0x001e 0x003e 0x0000
======= ====== ====== ====== ====== ====== ====== ====== ======

Entries 0, 1, 3, 7, 15, 31 and 63 (e = 2^i - 1) are zero by construction.
They are not stored, both read ports of the datapath and the register read
of release 1.1 (section 10) return 0 for them, and software need not write
them. The forward transform still reads entries 0, 1, 3 and 7, in
the first group of each of its stages, and gets the zero it needs. The
inverse transforms never read an entry of the form 2^i - 1.

2.4 Encoding
------------

The valid codes have 1 <= k <= 48, m in {4, 8, 16} and k + m <= 64. With
L = log2(m) and c = ceil(k/m), each of the sixteen symbol positions of a
column is encoded on its own, as follows.

.. code-block:: text

   work[0..m-1] = 0
   for j in 0..c-1:
       x[i] = data[j*m + i] if j*m + i < k else 0          for i in 0..m-1
       for d in 1, 2, 4, ..., m/2:                          inverse transform
           for r in 0, 2d, 4d, ... < m:
               t = skew[m*(j+1) + r + d - 1]
               for i in r..r+d-1:
                   b = x[i] ^ x[i+d]
                   x[i] = x[i] ^ t*b
                   x[i+d] = b
       work ^= x
   for d in m/2, m/4, ..., 1:                               forward transform
       for r in 0, 2d, 4d, ... < m:
           t = skew[r + d - 1]
           for i in r..r+d-1:
               a = work[i] ^ t*work[i+d]
               work[i] = a
               work[i+d] = work[i+d] ^ a
   parity[p] = work[p]                                      for p in 0..m-1

The inverse butterfly is therefore b' = a ^ b, a' = a ^ t*b', and the
forward butterfly a' = a ^ t*b, b' = b ^ a'.


3 Datapath
==========

3.1 Units
---------

Each unit below is one module file. The storage figures are the planned
full size.

================== ============================================================ ==================
Unit               Function                                                     Storage
================== ============================================================ ==================
rs_ingress         AXI4-Stream slave with a 4-entry beat queue, column and      4 x 268 flops,
                   shard tracking, zero padding, framing check, distance-1      2 x 256 flops
                   pairs of the first inverse stage and their pair register
rs_scheduler       eight column contexts, butterfly issue for both units, bank  about 600 flops
                   addresses and enables, hazard checks, egress reads
rs_skew_table      57 stored 16-bit twiddles, one write port, two read ports    912 flops  
rs_twiddle         matrix expansion of a twiddle, one per unit                  2 x 256 flops
rs_butterfly       butterfly unit of 16 lanes, control pipeline, stage gates    control only
rs_butterfly_lane  product by the broadcast matrix, butterfly, accumulation     32 x 144 flops
rs_read_xbar       8 banks to 5 ports (a and b of each unit, egress), 8:1 a bit 5 x 8 x 3 flops
rs_write_xbar      4 result ports to 8 banks, write register at each bank       8 x 256 flops
rs_bank            fakeram7_64x256 and its clock gate                           SRAM
rs_egress          2-entry skid and AXI4-Stream master                          2 x 264 flops
rs_ring_slave      flit handling and request side of the handshake (ring_clk)   about 150 flops
rs_regs            registers, counters and acknowledge side (core_clk)          about 350 flops
rs_clock_gate      wrapper of the ASAP7 integrated clock gate                   none
rs_sync            two-flop synchronizer                                        2 flops a bit
rs_reset_sync      two-flop reset synchronizer                                  2 flops
================== ============================================================ ==================

The first inverse stage takes its pairs straight from ingress, so raw data
never pass through the banks. In the last inverse stage a unit takes one
output pair through all c chunks in order and accumulates it in the lanes'
accumulator registers. The first forward stage has a single group with a zero
twiddle, so it reduces to b' = a ^ b and is folded into the write of the
accumulator pair. The last forward stage writes the parity words back to the
banks, and egress reads them through the fifth read port as the sink
accepts them. The bank map, the issue order and the hazard rules are given
in "Bank map and schedule".

3.2 Lanes and twiddles
----------------------

rs_twiddle registers the twiddle and, one cycle later, its 256-bit matrix
(section 2.2), one copy a unit. A copy for each group of lanes would not
shorten the matrix wires that cross the band, so none is made. The
twiddle stream depends only on the schedule, so the matrix and its fanout to
256 AND gates a unit have their own pipeline stages ahead of the data and
take no cycle of the read-to-write budget.

A lane holds 144 flops and works on one symbol of each operand word
(lane i takes bits [16i+15:16i]). The multiplicand x = forward ? b : a ^ b
is formed ahead of the operand registers, in the cycle of the read
crossbar, so the product cycle holds only the AND level and the XOR tree.
The lane's steps are listed below, with the register written at each
edge.

=========== ================================== ==================================================
Edge        Register                           Logic in the cycle after it
=========== ================================== ==================================================
1           op_a, op_x                         p = M_t op_x
2           pa = op_a, px = op_x, pp = p       a' = pa ^ pp, b' = forward ? px ^ a' : px
3           ra, rb                             a_out = ra, b_out = fold ? ra ^ rb : rb
=========== ================================== ==================================================

At edge 3 the sum s = (a', b'), or (acc_a ^ a', acc_b ^ b') when an
accumulation continues, goes either to the result registers (ra, rb) or,
for every chunk of an accumulation but the last, to the accumulator
registers (acc_a, acc_b). Because the accumulator is apart from the result
registers, a unit can run other butterflies between the chunks of an
accumulation, which the schedule needs to reach its throughput. The
multiplier is 256 AND2 cells in one level and 240 XOR2 cells in sixteen
trees of four levels, since ASAP7's XOR cells have two inputs.

3.3 Pipeline
------------

The pipeline below counts core_clk edges from the bank read. A bank read is
followed by the write of its result five cycles later, within the limit of
seven that the schedule's hazard window assumes. The two spare cycles are
kept for a register stage on the read buses from the far arm, should placed
timing need it.

====== ================================================ ==========================================
Edge   Registers                                        Work in the cycle before the edge
====== ================================================ ==========================================
-2     ingress pair register and its banks, egress      pair forming, egress choice, conflicts of
       choice, context conflicts, allocation flag       each context's next head
-1     scheduler issue (unit operations, bank           issue decision
       addresses, twiddle index, read selects)
0      SRAM address and enable, twiddle, unit control,  skew table read, address to the SRAM pins
       read selects (a copy for each 32-bit group)
1      operands a and x, matrix                         SRAM read, read crossbar, bus to the unit,
                                                        pre-XOR and multiplicand select, matrix
                                                        expansion
2      product                                          AND level and XOR tree
3      result                                           butterfly XOR and accumulation
4      bank write registers                             write crossbar and bus to the bank
5      SRAM write                                       none
====== ================================================ ==========================================

Every input of the issue decision comes from flops written at edge -2 or
earlier. The egress read of a word is chosen one cycle before the
butterflies that read at the same edge, so its choice register sits at
edge -2 and its bank address at edge -1.

The operand registers take their words either from the read crossbar or,
in the first inverse stage, from the ingress pair. Each port's read select
is registered once for every 32-bit group of its multiplexers, so that each
copy is placed by its column and drives 32 bits. Synthesis must keep the
copies, which are equal by design. A bank never sees a read
and a write in one cycle.


3.4 Bank map and schedule
-------------------------

A column is held in one of eight column contexts from its first ingress pair
until egress has read its last parity word. Contexts are taken in turn, so
their order is the order of the columns, and the oldest context is the next
to leave through egress. Context x owns rows 8x to 8x+7 of every bank, 64
words in all. Data word i of chunk j is word w = jm + i, and accumulator
word i is word w = 64 - m + i. Since mc + m <= 64 for every valid code,
both regions fit and never overlap.

The bank and row of word w of context x are given below, with i = w mod m
the index within the chunk.

=========== =======================================================
Field       Value
=========== =======================================================
bank[0]     parity of i (XOR of all bits of i)
bank[2:1]   w[2:1] ^ w[4:3] ^ {0, w[5]} ^ x[1:0] ^ {x[2], 0}
row         {x, w[5:3]}
=========== =======================================================

The map is one to one within a context. The two words of a butterfly differ
in exactly one bit of i at every distance, so bank[0] puts them in different
banks. The upper bits spread chunks and contexts over the bank pairs.
Butterflies work in place, so a butterfly writes its results to the words it
read.

Each context runs its column as a fixed sequence of groups. A group is one
inverse stage of one chunk, the accumulation, one forward stage, or the
egress reads.

============== =========================================== ================================
Group          Butterflies or reads, in issue order        Released by
============== =========================================== ================================
inverse        stages 2 to L-1 of chunk j, m/2 each        writes of the previous group and,
                                                           for stage 2, of chunk j's ingress
                                                           pairs
accumulation   for each output pair r: chunks 0 to c-1     writes of the previous group and
                                                           of every chunk's ingress pairs
forward        distances m/4 down to 1, m/2 each           writes of the previous group
egress         parity words 0 to m-1                       writes of the last forward stage
============== =========================================== ================================

The first inverse stage is done on ingress pairs as the shards arrive, and
the first forward stage is folded into the accumulator write. A group is
released once the write of its predecessor's last butterfly has taken place,
so its first read comes at least one edge after the last write it depends
on. The accumulation of one output pair runs on one unit, in that unit's
accumulator, and other butterflies can use the unit between its chunks.
Each unit has one accumulator, so an accumulation starts only on a unit
whose accumulator is free.

In every cycle the scheduler makes its choices for the read edge two cycles
later, in the following order of priority.

1. An egress read of the oldest context, chosen one cycle earlier, when
   egress has a free entry counting the reads in flight and the choice
   register, and the bank is not written at that edge. The choice register
   carries the word's row, parity index and last flag.
2. An ingress pair on unit 0. The pair register is formed from the beats
   queued by the cycle before and is emptied by a take, so at most one
   pair is issued every two cycles and the pair words stay until the
   operand registers take them.
3. One butterfly from each context in age order, oldest first, while a unit
   is free. A butterfly is taken only if neither of its banks is written at
   its read edge or read by an earlier choice, and neither of its write
   banks is written by an earlier choice at its write edge.

Every write lands five edges after its read, so the writes at a read edge
are known when the reads are chosen. These choices keep three rules. A read
comes after the edge at which its producer writes, because of the group
release. No value is overwritten before it is read, because every value is
read once by the next group, and its word is written again only by the
butterfly that reads it, five edges after that read. No bank sees two
accesses in one cycle, because of the checks in step 3. The RTL asserts all
three rules, the first two with a scoreboard of the 512 words.

The schedule was settled in the cycle-level model (model/schedule.py) before
the scheduler was written. The model checks the three rules for every valid
(k, m), with and without stalls at both ports, and with the issue pipeline
of release 2.0 it follows the RTL event for event (section 8.1). The table
below was printed by ``make schedule-contexts``. It gives the model's
throughput for sustained stripes from context 0 (64 columns of 32+8 and 32
of the larger codes), from the first accepted beat to the last parity beat,
with each pipeline and three numbers of contexts. The last column is the
mean time that a 32+8 column holds its context, in cycles from its first
pair to its last egress choice.

======== ======== ========== =========== ========== =============
Pipeline Contexts 32+8       48+16       48+4       32+8 resident
======== ======== ========== =========== ========== =============
2.0      4        1.476      2.109       1.035      179
2.0      6        1.306      1.878       1.035      230
2.0      8        1.268      1.804       1.035      286
1.1      4        1.445      2.046       1.033      175
1.1      6        1.300      1.868       1.033      230
1.1      8        1.256      1.797       1.033      286
======== ======== ========== =========== ========== =============

When the schedule was settled, the model's bar for sustained 32+8 was 1.25
cycles per beat on this measure. With eight contexts the bar is not met,
neither by release 2.0 (1.268) nor by release 1.1 (1.256). The bar was the
model's own aim and not a limit of the block. The limit is 1.35 cycles per
beat on the measure of interface specification section 2.3, from the first
accepted data beat to the last over 256 columns, and it is met. The locked
testbench's workload run gives 1.1949 (``make sim SIM_TESTS=workload``, and
the sign-off bench of runs 32 and 34), and the model gives the same
(``python3 model/schedule.py --columns 256``). The model's throughput test
holds that limit.

With eight contexts a 32+8 column starts every 40.6 cycles (32 beats at
1.268) and holds its context for 286, so about seven contexts are in use
at a time. With four or six, nearly all of them are held and ingress waits
for one to be freed, which costs far more than the difference between the
two pipelines. 48+16 is
bound by the units (120 butterflies for 48 beats) and by the single issue
per context, and it has no throughput target.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks and their uncertainties are listed below. The two clocks are
asynchronous to each other.

========= ============== =============== ============================ ===========
Clock     Period (func)  Period (shift)  Setup uncertainty            Hold
========= ============== =============== ============================ ===========
core_clk  0.9375 ns      10 ns           28.125 ps (func), 300 ps     8 ps
                                         (shift)
ring_clk  10 ns          10 ns           300 ps                       8 ps
========= ============== =============== ============================ ===========

Setup is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Hold is
checked at the slow corner and at the fast corner (FF, 0.77 V, 0 C).

4.2 Resets
----------

core_rst_n and ring_rst_n are active low and asynchronous at the port. Four
two-flop reset synchronizers carry each reset into each domain, and the
synchronized resets are used synchronously, so the design has no
asynchronous flop. Only control and valid flops are reset. Datapath
registers (operands, products, results, bank write registers, skew table)
have none, because every one is written before it is read.

Each reset must last at least 4 ring_clk cycles (40 ns). A pulse of that
length spans at least three rising ring_clk edges, so the ring_clk
synchronizer of either reset holds its output high for at least two edges
even when its first sample falls in a setup window. At 0.9375 ns the
core_clk side sees over forty edges, and in shift, where both clocks run at
10 ns, it sees the same three as the ring side. That is enough to clear the
ring node, both ends of the register handshake and every valid bit, because
the synchronized reset also forces every clock gate open.

A core reset alone returns the core to its reset state and the ring node
answers ERROR meanwhile. A ring reset alone drops the access in flight and
leaves the core running. Interface specification section 5 gives the exact
behaviour at the ports.

4.3 Register handshake
----------------------

The registers live in the core domain, beside the skew table and the
scheduler that read them. rs_ring_slave holds a request's kind, address and
data stable and toggles a request flag, which rs_sync carries to core_clk.
rs_regs performs the access in the cycle after it sees the toggle, holds
the read data and status stable, and toggles an acknowledge flag back. The
ring side samples the held data once the acknowledge has been synchronized.

Each reset, as seen in each domain, clears that domain's end of the
handshake. The ring end is also cleared by the core reset, and the core end
by the ring reset, so a reset of either domain leaves both ends in their
reset state. No access is then performed twice, in part, or without a
request.

From release 1.1 a read of SKEW takes its word from a third read port of
the skew table, a 32-bit word multiplexer selected by the request address
(section 10). From release 2.0 that word is first loaded into a core_clk
register (skew_word_q) at the access, under the same synchronized request
as every other capture of the request fields. The response register takes
it one cycle later, and the acknowledge toggles with it, so a SKEW read is
answered one core_clk cycle after any other access. The word multiplexer is
then never on the path into the response register. A SKEW write reaches
the table one cycle after its acknowledge, long before the ring can bring
the next request, so a read of the same word returns the written value.

The event counters of the register map are each built as two 16-bit halves
and a flag that is set exactly while the lower half is all ones. The upper
half steps on the event that wraps the lower half, so the read value is
that of a single 32-bit counter in every cycle.

Every counted event is registered once in its unit (count_beat, count_stall
and the others in rs_ingress, count_parity in rs_egress), so it reaches the
counter one edge after the port event. A CONTROL write that clears counters
loads clear_pending_q, one bit for each counter (bit 1 for all five, bit
2+n for counter n), at its access, and each selected counter loads zero at
the next edge. That edge drops the events at the ports up to and including
the access's own cycle, so the clear wins over an event of that cycle as
the interface specification requires, and the first event counted is that
of the next cycle. Each counter sits behind its own clock gate (section
4.5), whose enable is its event register or its own bit of
clear_pending_q, both core_clk flops. The next access comes at least one
synchronizer delay after a clear, so no read sees the cycle in between,
and the RTL asserts that no access falls in it.

A counter read is answered one core_clk cycle after its access, as a SKEW
read is. The response register then takes the counter as the edge of the
access left it, which holds every event at the ports up to the cycle
before the access's own, so the read returns the value before an event of
that cycle, as the interface specification allows. The request
address is held by the ring node until the acknowledge, so the read
multiplexer still selects the right counter one cycle later.

Every path between the domains, and every path from a reset port, is
bounded by a set_max_delay of 0.9375 ns with clock latency ignored and no
hold check. The held data are stable for at least two cycles of the
receiving clock before they are sampled, so a bound of one core_clk period
leaves margin.

4.4 Modes and scan
------------------

The block has two modes. In func, scan_en is held at 0 by case analysis. In
shift, both clocks run at 100 MHz from their own ports and scan_en is left
free, so that shift and capture paths are timed at the test clock.

Scan is full scan with 8 chains. Chains 0 to 6 hold the core_clk flops and
are balanced in length, and chain 7 holds the ring_clk flops. No chain mixes
clocks, so none needs a lockup latch. The scan flop of ASAP7 (SDFHx1) has
only an inverted output (QN), so a chain inverts the data once for every
flop that it passes, and the scan shift simulation accounts for it. Scan
flops are inserted and the chains stitched by the project's own layout
scripts, in placement order, and the RTL ties scan_out to 0.

4.5 Clock gates
---------------

Every clock gate is an ASAP7 ICG (ICGx1_ASAP7_75t_R) behind rs_clock_gate,
with scan_en on its test enable. The gates and their enables are listed
below.

============================== ================================================
Gated flops                    Enable
============================== ================================================
each bank (SRAM clock)         that bank's read or write enable
twiddle register               issue valid of its unit
matrix register                valid of the twiddle stage
operand registers              valid of edge 0
product registers              valid of edge 1
result registers               valid of edge 2, unless the butterfly continues
                               an accumulation
accumulator registers          valid of edge 2 for a chunk of an accumulation
                               other than its last
bank write register            a write to that bank
context head operations        the context is ready, filling after allocation,
(scheduler, one per context)   or the next column start's context in the pair
                               register (the shift itself selects the flops'
                               inputs)
skew table                     a table write (skew_write)
beat queue data word (one per  the one-hot write pointer selects the entry
entry)
pair words                     the pair register is full (pair_valid)
egress spare entry             a parity word arrives while the output register
                               holds one (data_valid and output_valid_q)
event counter (one per         its event, or its bit of the clear written in
counter)                       the cycle before (clear_pending_q)
============================== ================================================

Valid bits live in flops that are never gated, and the synchronized reset
forces every enable on. A single butterfly with no successor therefore still
drains to the banks, and a reset of the minimum length clocks every flop.
SRAMs, clock gates and synchronizers are reached only through their wrappers
(rs_bank, rs_clock_gate, rs_sync and rs_reset_sync).

The enables of the last five rows are registers, or a register and one gate
at most, and no input port reaches them. Where an enable is wider than the
load, the load condition stays on the D side of the flops. A push into the
beat queue depends on s_axis_tvalid and a load of the egress spare on
m_axis_tready in the same cycle, and the port budgets leave no room for
either in a gate enable. The pair words keep the take, which also weighs
the allocation flag. The skew table keeps its contents through either reset
while reset opens its gate, so its write select stays on the D side as
well. The beat queue's tags feed pair forming and the scheduler's bank
choice a cycle ahead, so they stay on core_clk with the queue's pointers.

The egress output register stays on core_clk, since it loads in almost
every cycle of a stripe. So do the register file, the code registers, the
response and the SKEW write and word registers, which load at a register
access that is known only in its own cycle, from the request synchronizer.
No gate may stop the counters, the code registers, the register file, the
skew table or the ring node while the block is disabled, because STALLS
counts and software configures the block then.

The RTL asserts for each of these gates that its flops never need an edge
while it is closed, and for the skew table that every edge through its gate
but a write of an entry's word, each reset edge among them, holds the
entry. Section 8.3 lists a fault for each.


5 Size
======

The counts below come from the synthesis at SS of the full RTL (run record
"First synthesis and the scheduler's timing", commit be2436e), before scan,
buffering and the clock tree. Synthesis optimizes the block flat and then
groups cells back into units, so logic shared across a boundary is counted
with one unit. The read crossbar's multiplexers are counted with the
butterfly units they feed, for example.

================================ ========= ========= ============
Unit                             Cells     Flops     Area (um2)
================================ ========= ========= ============
butterfly units (2), with the    33,188    5,188     4,941.8
read crossbar's multiplexers
write crossbar                   7,940     2,104     1,303.3
scheduler                        7,976     1,592     1,087.0
ingress                          5,831     1,624     899.6
egress                           2,650     529       404.6
skew table                       2,590     912       414.6
registers, ring, synchronizers   1,370     350       199.4
banks (wrappers, without SRAM)   2,128     0         99.9
top-level glue and buffers       942       15        54.7
total                            64,615    12,314    9,404.9
================================ ========= ========= ============

The synthesis of the frozen RTL (section 8.4) gives 64,586 cells, 12,314
flops and 9,388.5 um2, within 0.2% of the table. The eight SRAMs add
12,139 um2. The plan's estimate was 50,000 cells and
about 9,500 flops. The lanes grew by their accumulators (1,024 flops), the
scheduler by its eight contexts, and the ingress by its beat queue and pair
register, and the counts above are the planned size from here on. The
sign-off limit of 100,000 cells allows for the scan, buffering and clock
tree still to come.

The lane count stays at 16. Any count from 8 to 15 needs two passes for a
16-symbol word, which puts a 32+8 stripe near 1.9 cycles a beat, above the
throughput target.


6 Floorplan
===========

6.1 Outline
-----------

The outline is an L inside a bounding box of aspect 1.6:1, wider than tall.
The upper-right notch, 35% of the width by 45% of the height, is left for
the key store of the neighbouring inline crypto engine. The outline is set
at RTL freeze so that standard cells fill 50% of the core area left by the
SRAMs and their halos, and it does not grow afterwards.

Each SRAM is 33.25 x 46.8 um and carries a 2 um halo. The SRAMs stand in
facing pairs that share one 10 um pin channel in place of the halos on the
facing sides, and halos and channels are both placement keep-outs. The
derivation below uses the standard cell area of the frozen RTL's synthesis,
9,388.5 um2 (section 8.4), which the layout's settings hold as the fixed
area that the outline is derived from. A core margin of
1.08 um surrounds the core.

=============================== ============================================ ===============
Quantity                        Derivation                                   Value
=============================== ============================================ ===============
pair footprint                  (2 + 33.25 + 10 + 33.25 + 2) x (2 + 46.8 +   80.5 x 50.8 um
                                2)
row of two pairs                2 x 80.5 by 50.8                             161 x 50.8 um
SRAMs with halos and channels   2 rows x 161 x 50.8                          16,358 um2
core area, target               16,358 + 9,388.5 / 0.5                       35,134.6 um2
die bounding box                W = 1.6 H, core L with margins, snapped      261.630 x 163.620 um
notch                           0.35 W x 0.45 H, snapped                     91.584 x 73.710 um
die area                        bounding box less notch                      36,057.2 um2
upper arm (core)                left of the notch, above the lower arm       167.89 x 72.63 um
lower arm (core)                full width, below the notch                  259.47 x 87.75 um
core area                       core L                                       35,143.4 um2
free area                       core less SRAMs, halos and channels          18,785.8 um2
=============================== ============================================ ===============

Each row of four banks is 161.0 x 50.8 um. The upper row fits its arm of
167.89 x 72.63 um with 6.9 um to spare, so both rows keep four banks, and
the lower row fits its arm of 259.47 x 87.75 um. Standard cells fill 50.0%
of the free area at the floorplan. The outline is fixed at RTL freeze
(section 8.4) and does not grow after it.

6.2 Banks and datapath
----------------------

The SRAM pins are on M4 along one vertical edge, and rd_out occupies the
lowest 12.3 um of that edge. Banks 0 to 3 form a row along the top edge of
the upper arm, each pair placed MY then R0 so that their pins face the
shared channel. Banks 4 to 7 form a row along the bottom edge, right under
the upper row, each pair placed R180 then MX. Every bank's rd_out then lies
on the side nearest the band between the rows, and the channels of both
rows line up, so that every bank bus crosses the band straight to the lanes.

A first layout placed the lower row against the right edge of the lower arm,
as the plan had it. The lower banks' buses then had to cross the bend to
reach the lanes, and global routing overflowed there (run record "Global
routing of the first floorplan"). With the rows stacked, the lower arm's
right part, 92 x 88 um, holds the scheduler, ingress, egress and register
logic next to the egress and ring pins.

The band between the rows is 163.6 - 2 x 50.8 = 62.0 um tall and holds the
crossbars, both butterfly units and the twiddle units. The butterfly,
crossbar and bank write registers are placed by script in 16-bit slices, one
column per lane across the band, and are fixed through routing. The scan
chains are stitched again by location after the slices are fixed and after
placement, so that each chain runs through the lane columns in order and
moves only between neighbouring columns.

A trial turned the SRAMs by 90 degrees, three banks over five, to give the
band 27 um more height. Turned, each signal pin is a 24 x 36 nm stub of M4
across the wire direction, reachable only by a V4 via, and the vias of
neighbouring pins 48 nm apart break the cut spacing and end-of-line rules.
Detailed routing left 102,676 violations on those pin edges, so the banks
stay upright (run record "Detailed routing of the turned banks").

6.3 Pins
--------

The pin edges and the spacing they give are listed below. Spacings are
averages and compare with the 0.048 um track pitch of M4 and M5.

=================================================== =========================================== ===== =======
Pins                                                Edge, length                                Pins  Spacing
=================================================== =========================================== ===== =======
s_axis_*, core_clk, core_rst_n, scan_en, scan_in    left, beside the band, 55.6 um              276   0.20 um
m_axis_*, scan_out                                  bottom, right of the lower row, 92.0 um     273   0.34 um
ring_in_*, ring_out_*, ring_clk, ring_rst_n         right edge of the lower arm, 85.9 um        100   0.86 um
=================================================== =========================================== ===== =======

The notch edges and the top edge of the upper arm carry no pins.

6.4 Power grid
--------------

The grid uses M1 and M2 rails under the cell rows, M5 and M6 straps 10.8 um
apart, and M7 straps at the same pitch that also serve as the block's power
pins. It stops at M7. Every M5 strap takes a stack of vias from each M2
rail, whose pads close horizontal tracks on M2 to M4 along it, so the M5 and
M6 pitch was doubled from 5.4 um to give the band's bank buses their tracks
(run record "Detailed routing of the turned banks"). A regular strap stops
at an SRAM keep-out, so a row that ends at a keep-out is fed from its other
side alone. Where such a row end lies more than half a pitch from the
nearest strap, one more M5 pair stands 0.3 um inside it, from release 2.3
on: at x 84.4 um, left of the keep-outs of banks 2 and 3 and of banks 6
and 7, and at x 165.8 um, right of them. The SRAMs' M4 supply pins are joined by M5 straps
across them. The top's M8 and M9
mesh lands on the M7 straps, and the IR analysis feeds each rail at the
crossings with the top's M8 straps, at the pitch assumed in the integration
notes. The limit of 2.5% per rail covers the drop from those crossings to
the cells. Each SRAM is taken at 5 mW in the analysis, an estimate.

6.5 Clock trees and routing
---------------------------

Each clock tree is built from its own port. The core_clk tree starts at the
left edge beside the band and reaches the far corner of the lower arm in
five levels of SLVT buffers. The tree builder copies the clock gates, so
that each copy sits by a local group of the gate's registers and shares its
enable and test enable. This matters most for the butterfly stage gates and
the bank write-register gates, whose registers span the band. The bank
clocks hang from the register tree after their clock gates. ring_clk has
its own small tree at the right edge of the lower arm.

The skew of each clock, taken over every register and SRAM clock pin with
the 5% derates included, is bounded at 10% of its functional period. The
derates alone take about a tenth of the insertion delay from that bound.
Signals route on M1 to M7 only. Global routing keeps a quarter of M2 and
M3, which carry the cell pins, for the detailed router, and a tenth of M4
to M7. The flow can keep the 2,048 SRAM read nets on M4 to M7 alone,
apart from the ways into their loads' pins, so that none can be laid long
on M2 and M3 (long_net_range in flow/settings.tcl). The range is off in
release 2.2's layout: with the spares it left the recovery stage under its
setup floor, and its detailed routing took over ten times as long (run
record "SRAM read nets on M4 to M7", run 49). Neither M3 to M7 nor the
range in global routing alone kept that floor (runs 57 and 58, section 7
of the same record).


7 Timing budgets
================

At 937.5 ps less the setup uncertainty, a core_clk path has 909 ps. The
main paths, their planned delay and the margin left are listed below. The
SRAM's clock-to-output (218 ps) comes from a typical-only model and is
derated by 10%, so every figure that includes it is an estimate.

=============================================== ========= ======== ========
Path                                            Outside   Planned  Margin
=============================================== ========= ======== ========
SRAM to operand register                        internal  650 ps   259 ps
operand to product register                     internal  350 ps   559 ps
result to bank write register                   internal  500 ps   409 ps
scheduler to SRAM address and clock-gate enable internal  450 ps   459 ps
ingress port to skid register                   375 ps    450 ps   84 ps
egress register to port                         420 ps    400 ps   89 ps
SRAM to egress buffer (fifth read port)         internal  750 ps   159 ps
=============================================== ========= ======== ========

The read path holds the SRAM's clock-to-output, a bus of up to 150 um and the
8:1 read crossbar. The egress read path runs from any bank through the fifth
read port's multiplexer to the egress buffer in the lower arm, up to about
250 um from bank 0. The product path is the AND level and the XOR tree, and
the write path is the write crossbar and the bus back to the bank.

Cells are RVT and LVT by default, and SLVT is used only where a path needs
it, for at most 25% of all cells. The multiplier is one AND level and four
XOR levels, so RVT and LVT are expected to suffice there.


8 Verification
==============

8.1 Reference and schedule models
---------------------------------

The reference model (model/rs_model.py) computes the basis, the skew table
by both methods and the parity of any column. model/gen_vectors.py writes
the test vectors in tests/cases/ from it, and with ``--codes`` a file of ten
columns for every valid code, which ``make sim-codes`` writes under build/
before its run.

The schedule model (model/schedule.py) is the cycle-level model of section
3.4, with the issue pipeline of release 1.1 or of release 2.0. With the
release 2.0 pipeline it follows the RTL event for event: every beat
accepted, pair taken, butterfly issued, egress read chosen and parity beat
sent falls in the same cycle, counted from the first beat. A probe that the
simulator targets bind into the encoder (tests/schedule_trace.sv) prints
these events, and model/schedule_trace.py runs the model on the traffic of
each traced phase from the same first context and lists the cycles whose
events differ. ``make schedule-compare`` does so for the schedule run of
the second testbench (section 8.2), and ``make schedule-compare-case``
shows it failing on a trace with one butterfly moved a cycle later
(tests/cases/schedule_trace_shifted.log).

The model's tests of the pipeline's timing compare it with figures of that
traced run, which ``make schedule-figures`` writes to
build/rs_encoder/sim/schedule/figures.txt. Each test runs the model on the
phase's traffic and requires both the model's figure and the parameter
behind it to equal the RTL's. The figures of the release 2.0 RTL are listed
below with the first context of each phase.

============== ================= ======= ===== ===================================
Figure         Phase             Context RTL   Model parameter
============== ================= ======= ===== ===================================
first pair     lone 32+8 column  0       3     1 + ingress lag of 2
pair spacing   32+8, 64 columns  1       2     pair register emptied by a take
egress spacing lone 1+16 column  1       5     4 + egress lead of 1
context reuse  1+16, 12 columns  2       2     1 + free delay of 1
============== ================= ======= ===== ===================================

The first pair is counted in cycles from the first beat, the egress spacing
from an egress choice to the one after the next, and the context reuse
from the last egress choice of column 0 to the start of column 8, which
takes its context. The cycles of each phase from its first beat to its last
parity beat are listed below, and the model must give the same.

====== ======= ======= ======
Code   Columns Context Cycles
====== ======= ======= ======
32+8   1       0       119
32+8   64      1       2561
48+16  32      1       2767
48+4   32      1       1590
1+16   1       1       142
1+16   12      2       697
====== ======= ======= ======

``make model`` runs the tests of both models, and the tied tests fail when
the figure file is missing or unreadable. ``make model-cases`` shows every
tied test failing on a file with each figure moved by one
(tests/cases/schedule_figures_changed.txt), on a file with one figure left
out (tests/cases/schedule_figures_short.txt) and on no file.

The model's throughput test holds the limit of interface specification
section 2.3 on that section's measure, because the model's earlier bar of
1.25 on its own measure is met by neither pipeline (section 3.4).

8.2 Testbench
-------------

The self-checking top-level testbench is written from the interface
specification by someone other than the RTL's author, and compares every
parity beat with the model's vectors. It runs on the RTL and on the
netlists in the simulator. Its runs are listed below.

============= =====================================================================
Run           Content
============= =====================================================================
workload      sustained 32+8 stripes with both handshakes free running, prints
              the throughput figure and records activity for power analysis
codes         single stripes of a spread of codes (k = 1, k < m, k not a
              multiple of m, k + m = 64, every m), with no traffic after them
backpressure  random gaps on both streams and between columns
registers     every register, every refused access, BUSY, a waiting response
              met by a request, a ring with no empty slot, requests and
              responses forwarded at every hop count
disable       enable cleared and CODE and SKEW written during a stripe
core_reset    core reset alone at the minimum length in mid-traffic, in each
              cycle of a register transfer, after odd and even numbers of
              accesses, with an access in the first cycle after it
ring_reset    the same for the ring reset alone
both_resets   the same for both resets together, once more from a random start
              state
framing       wrong tuser, tlast before shard k-1, error on the first and on
              the last beat of a column
skew_ignored  nonzero values written to the ignored entries
random_skew   a skew table with random bits in every entry, checked against the
              model's vectors for 32+8 and 48+16, then its complement, checked
              for 48+16 and 13+4, so that every table bit that a code reads is
              used as a one and as a zero
skew_readback every SKEW word read back after a full load and its complement,
              the unstored halves, reads during stripes and in every
              combination of enable and idle, a read in the first ring slot
              after each reset ends, reads right after writes refused for
              enable and for idle and after accepted writes
============= =====================================================================

The testbench (tb/rs_encoder_tb.sv) is locked as it was in release 1.1,
when skew_readback was added and the registers run was changed to expect
SKEW reads to be accepted. The read-back it checks is part of rtl/. A SKEW
word that has not been written since power-up reads as an undefined value,
so the ring check accepts unknown data bits in that response only. The
sign-off bench allows twelve runs, so both sign-off configurations run
both_resets only from the random start state, and ``make ci`` runs it from
the zero start state as well (``make sim SIM_TESTS=both_resets``). ``make
sim`` runs all twelve tests.

The testbench drives the DUT from power-up, whose state the simulator
leaves unknown or random, and the both_resets run is repeated from a random
start state. An egress beat before the power-on reset has held for four
core_clk edges comes from that state and is not counted, the allowance
that the port checks of the reset window also give. The sign-off command repeats every run on the
synthesized and the final netlists from three random start states and from
all ones. The RTL asserts that no bank sees two accesses in a cycle, that no
read issues before its producer's write, that no word is overwritten
before its last read and that a clock gate passes an edge only while its
enable or test enable is high (section 4.5). The SRAM model asserts that
every read from its fifth clock edge on is of a word written since
power-up. The schedule never reads any other word, so an SRAM enable
without a scheduled access fails it. The first four edges are left out
because the bank enables are unknown until the reset reaches them, and the
scan shift check turns the model's check off because its patterns drive the
bank enables. Both the sign-off command and ``make sim`` fail a run on any
of these assertions.

The sign-off command's mutants check simulates a netlist read from the RTL
without its assertions, so only the testbench and the SRAM model can catch
a mutant there. On commit 2fc08cb it caught 29 of 30 mutants drawn over all
modules and 20 of 20 in control logic. Mutant 7 survived, and the command
proved mutants 14 and 98 equivalent. A proof that is not found in about a
minute leaves its mutant a survivor, so the reasons why none of the three
changes an output of the block are given in the table below. They are
arguments, not proofs. The clock gate assertion catches mutant 7 in RTL
simulation.

====== ================================= =================================================
Mutant Change                            Why no output differs
====== ================================= =================================================
7      The test enable of unit 0's       The product registers load at edge 2 of every
       product register gate is inverted butterfly in both designs, from the same operand
       at the cell, so the gate passes   and matrix registers, and the result and
       every edge.                       accumulator registers take them at edge 3. The
                                         extra loads fall in cycles whose values nothing
                                         takes.
14     The second flop of the ring       The 1 lasts for one ring_clk cycle after the
       node's acknowledge synchronizer   handshake reset ends. The node compares the
       resets to 1.                      acknowledge only while an access is outstanding,
                                         and none is then. A ring reset clears the
                                         outstanding access, and a core reset ends it with
                                         ERROR at its first edge and lets none start.
98     Bit 1 of fill_q - 1, the context  fill_q is cleared by reset, loaded with 2 at
       fill count of the scheduler, is   allocation and counted down only while it is not
       stuck at 0.                       zero. It holds only 0, 1 and 2, so the difference
                                         is 1 or 0 and its bit 1 is already 0.
====== ================================= =================================================

On the release 2.0 RTL the sign-off's sample (run 32, both configurations)
caught 28 of 30 mutants over all modules and 20 of 20 in control logic.
Mutant 9 there is mutant 7's change. Mutant 27 sets the reset term of a
context clock gate's enable (gate_enable || rst) to 0, so the context's
registers get no edge while the synchronized reset is asserted. Those
registers hold no state that a reset must clear: a context is allocated
and its registers loaded at a column's start before any of them is read,
and the context's ready flag, which follows its busy flag and fill count
that reset clears, keeps them unread until then. No output of the block differs, which is an argument, not a
proof, and section 4.5's rule that reset forces every gate on is then held
by the RTL as written, not by a test. The term has no effect on these
gates, since no context shifts once reset has cleared ready, fill and the
pair register.

With the clock gates of section 4.5 from the skew table down,
``signoff run signoff/rs_encoder.toml --only mutants`` caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Its survivors 8 and
26 are the changes of mutants 9 and 27 above. Survivor 94 holds the enable
of the STALLS counter's gate at 1, so the counter takes every edge. Its D
side holds it at every edge without an event or a clear, so no output
differs, but the proof did not finish within its minute.

A second testbench (tests/rs_encoder_extra_tb.sv) drives the same top and
aims at what a re-timed pipeline can break: the ingress pair handshake, the
egress skid, the hazard window of the schedule, the SKEW read path and the
clock gate enables. It computes the parity itself from section 2, after
checking that computation against three of the model's vectors, and compares
every parity beat as it leaves. Both sign-off configurations run it as an
extra bench, and ``make sim-extra`` runs it in the simulator. Its runs are
listed below.

============== =========================================================================
Run            Content
============== =========================================================================
ingress        24 codes from 1+4 to 48+16, four stripes of each back to back with
               1 to 3 idle cycles at random beats, then four with no idle cycle and
               tlast after 0, 1, 2 and 3 idle cycles. The run fails unless every
               such phase is seen for odd and for even k.
egress         32+8, 5+4 and 16+16 with m_axis_tready random, toggling every cycle
               and stalled for 20 to 300 cycles, so that ingress is held off
hazard         m = 16 with 1 to 3 chunks, and 8+8 and 4+4, first with both ports
               free and then under backpressure
skew           every SKEW word written and read back in the next ring slot, all
               words read back to back, reads during an open stripe, writes refused
               for enable and for idle with their read-back, and the model's
               vectors with the complement table
gating         a lone column followed by an idle gap, a stripe waiting at the port
               while disabled, enable cleared and set again inside a stripe,
               enable cleared so that the next stripe waits, and counters cleared
counter_gates  each counter gate against its event and its pending clear, with
               clears of one counter, of masks and of all five in traffic, and the
               request fields held in the cycle after every access
counter_clear  each counter cleared alone, random masks, bit 1 with and without
               bits [6:2], writes with bits [6:1] at 0, STALLS cleared by the write
               that sets enable while a beat waits, and clears in 4+16 traffic with
               framing errors, with the other counters checked as running totals
counter_timing port events in the very cycle of the access: a clear with enable 0
               against a parity transfer and a first beat (bit 1, and bits 3 and
               4), a CODE write refused while the last parity beat leaves, a PARITY
               clear against that beat, an enable-and-clear write against a
               waiting source, and a STALLS read against stalls, in eight phases
               of ring_clk against core_clk. The access edge is predicted from
               the request's ring_clk edge, with the latency measured at the
               ports by CONTROL writes that set enable while a beat waits
============== =========================================================================

Every run also checks that the outputs hold while m_axis_tready is 0, that
no output follows an input within a cycle, that no beat is accepted while
disabled between stripes, that each response arrives within the time that
interface specification section 3.3 allows and that the counters match the
traffic.

Two further runs of the second testbench are listed in no sign-off
configuration. Make targets run them with the probe of section 8.1 bound
into the encoder, and each phase starts from an idle block and prints its
code, column count and traffic. The runs are listed below.

========== ====================================================================
Run        Content
========== ====================================================================
schedule   a lone 32+8 column, 64 columns of 32+8, 32 of 48+16 and 32 of
           48+4, a lone 1+16 column and 12 columns of 1+16, with both ports
           free running
every_code all 144 valid codes from the model's vectors, six columns with both
           ports free running, then four with the source idle in every third
           cycle and the sink idle in three cycles of every five
========== ====================================================================

``make sim-codes`` runs every_code and fails unless the bench passes, which
checks every parity beat against the vectors, and unless the events of all
288 phases equal the schedule model's, no five cycles carry three parity
beats and no pair is taken in the cycle after a pair. It took 12 s with
``make THREADS=4 sim-codes`` and runs in CI. ``make sim-codes-case`` shows
it failing on a copy of the RTL whose egress reads one word at a time
(tests/cases/egress_single_credit.patch), on which every run of ``make
sim`` and ``make sim-extra`` passes.

8.3 Sign-off
------------

The design has one level, rs_encoder, with modes func and shift. It is
signed off at the two grades of section 11.1 with the configurations
signoff/rs_encoder.toml and signoff/rs_encoder_1200.toml, each with its own
locked limits. ``make signoff`` rebuilds the layout from a clean checkout
to GDS, runs the sign-off command on it with both configurations and then
the project's own scripts at each grade's period. These cover what the
command does not measure:

* SLVT share and utilization,
* clock skew and insertion delay,
* bank read to bank write latency,
* placement of the register slices,
* the floorplan targets (arm width against its row, keep-outs, pin sides,
  macro orientation, scan chains, routing layers),
* scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset.

On every landing, CI (``make ci``, scripts/ci.sh) runs the steps listed
below and prints one line for each.

============= ==================================================================
Step          Content
============= ==================================================================
model         ``make model model-cases schedule-compare-case`` (section 8.1)
codes         ``make sim-codes sim-codes-case`` (section 8.2)
lock          ``signoff lock``
sdc_grades    every grade's SDCs and the port budget table of the integration
              notes against the locked limits, with their cases
function      the sign-off command on the lock, design description, testbench,
              coverage and mutants at 937.5 ps
function_1200 the same without mutants at 833.3 ps
both_resets   ``make sim SIM_TESTS=both_resets`` from the zero start state
synthesis     synthesis with the constraint check of all four SDCs
layout        the flow through placement repair against the 833.3 ps
              constraints, the floorplan check, the check that the IR feed
              points match the power grid and the placed timing by class,
              with their cases
equivalence   the equivalence checker on the placed netlist against the RTL
early         ``signoff run --early`` on the placed layout with each
              configuration
============= ==================================================================

The static IR drop is judged by the sign-off command itself, fed at the
points that the integration notes give (section 6.4).

The full sign-off also plants the faults of this design listed below in
both configurations. Each is a patch in tests/faults/, applied to rtl/ in a
copy of the project, and the named check must fail on it. A fault named
for the extra bench fails its run in ``make sim-extra`` at the grade's
period with the message given in the configuration. The crossings
fault synthesizes the patched RTL and takes the floorplan's DEF as the
final one, because that check reads its netlist from the DEF.

=========================== =================================================== =========================
Patch                       Fault                                               Fails
=========================== =================================================== =========================
skew_read_swapped           the SKEW read-back returns entry 2n in bits [31:16] bench, on skew_readback
                            and 2n+1 in bits [15:0]
bank_map_shared             bank bit 0 leaves out bit 0 of the word index, so   bench, on the write
                            both words of a distance-1 butterfly share a bank   crossbar's source check
bank_write_late             a second bank write register, so that writes land   bench, on the bank's
                            six edges after their reads (section 3.4)           read and write check
skew_gate_late              the skew table's gate enable registered once more,  bench, on the table
                            so that every table write is lost                   gate's check
skew_hold_removed           the skew table entries lose their hold              bench, on the table
                            multiplexer, so every edge through the table's      hold check
                            gate loads every entry
queue_gate_pointer          the beat queue's one-hot gate pointer starts one    bench, on the entry
                            entry ahead of write_q after reset                  gates' check
pair_gate_column_start      the pair words' gate stays closed for the first     bench, on the pair
                            pair of a column                                    gate's check
spare_gate_own_valid        the egress spare's gate opens on the spare's own    bench, on the spare
                            valid bit, not the output register's                gate's check
counter_clear_gate          the counter gates leave out the pending clear, so a bench, on the counter
                            counter with no event after a clear keeps its value gates' check
                            (section 4.3)
counter_clear_swapped       CONTROL bits [6:2] clear the counters in reverse    extra bench, counter_clear
                            order
counter_clear_all           any of bits [6:2] clears all five counters          extra bench, counter_clear
counter_clear_event_kept    the clear loads the event of the write's own cycle  extra bench, counter_timing
counter_read_early          counter reads are answered at the access            extra bench, counter_timing
conflict_egress_dropped     the registered read conflicts of each context leave bench, on the scheduler's
                            out the bank of the egress read chosen in the same  registered conflict check
                            cycle, so a butterfly can read that bank
request_unsynchronized      request toggle into the core domain without its     crossings, item of the
                            synchronizer (section 4.3)                          handshake synchronizers
=========================== =================================================== =========================


8.4 RTL freeze
--------------

The RTL of release 1.0 was frozen at commit b154865, the last change to
the logic of rtl/ and models/ in that release, which held the bank write registers in packed arrays so that
the sign-off command's RTL reader could read them. Its synthesis at SS
gives 64,586 cells (64,578 standard cells and the eight SRAMs), 12,314
flops and 9,388.5 um2 of standard cells, and the outline of section 6.1 is
derived from that area. Later commits add assertions only, to the clock
gate wrapper and the SRAM model, and leave the synthesized netlist the same
(run record "Mutant survivors and design faults"). Every later change to
the RTL must give its reason from a sign-off report, a review finding or a
failing test, in its commit message and in the run record that follows it.
The outline never grows after the freeze. The freeze of release 2.0 is
given in section 11.3.


9 Risks
=======

The main risks and their handling are listed below.

==================================================== =================================================
Risk                                                 Handling
==================================================== =================================================
256-bit buses over 100 um from the lower-right banks rd_out faced to the band, spare pipeline cycles
                                                     for a register stage, slice placement
routing crowded at the bend and in the pin channels  shared pin channels, bus order by lane,
                                                     congestion read at global routing
bank conflicts and stage hazards                     eight column contexts, schedule checked in the
                                                     model before RTL, RTL assertions
twiddle fanout to 256 AND gates a unit               matrix expanded and replicated ahead of the data
SLVT cap of 25%                                      shallow multiplier, RVT and LVT first
==================================================== =================================================


10 Release 1.1
==============

Release 1.1 makes SKEW readable, as the interface specification gives it
(sections 4.4 and 8 there). Writes, the datapath and the throughput are as
in release 1.0.

10.1 Logic
----------

rs_skew_table gets a third read port, the word of entries 2n and 2n+1 for
the request address's low five bits, and rs_regs returns it for a read of
0x20 to 0x3F with status OK, whatever enable and idle are. No register is
added, so the clock tree and the scan chains are those of release 1.0. The
read port is a 32-bit, 32-way multiplexer behind the ring node's request
address, which the core reads only after the request toggle has passed its
synchronizer (section 4.3). Its paths from the address are bounded by the
set_max_delay of the crossing, and those from the table registers are
core_clk paths into the response register.

The read port is part of rtl/ (rs_skew_table.sv, rs_regs.sv and
rs_encoder.sv) since release 2.0, which also registers the word before the
response (section 4.3).

10.2 ECO
--------

Release 1.0 was signed off and handed over, so release 1.1 was made as an
ECO on its routed database, at commit 35650c9. There the change was kept as
patches to copies of the released rtl/ and tb/, and a sign-off
configuration of its own froze ports, pins, pin order, outline, placement
and clock tree against release 1.0's routed layout. It held cells_moved to
0 and cells_added to 2,012, twice the 1,006 cells that the patched RTL
added in synthesis (65,592 cells). Release 1.1 is rebuilt from that commit,
and the figures of the ECO are in the run record "Release 1.1 ECO".

Release 1.1's ECO stages copied the changed cones as new cells and stand
in its commit. The ECO of release 2.2.1 adds no cell. Its stages, patches
and configurations stay in the tree (tools/eco.mk, flow/eco_*.tcl, eco/,
signoff/rs_encoder_eco.toml and signoff/rs_encoder_1200_eco.toml) and run
from commit 4d8380f, where ``make eco`` builds release 2.2's layout and then
runs the steps below, writing its results to build/eco/, and ``make
signoff`` signs off both ECO configurations on it. From release 2.3 the
function of release 2.2.1 is in rtl/ (section 14), and the ECO is no part
of the build.

1. It applies the patches of eco/ to copies of rtl/ and tb/ and synthesizes
   the patched RTL with release 2.2's script, as the reference of the
   equivalence check.
2. It finds the cone of the changed clear terms in the routed database by
   query and maps each counter's own copy of the gates whose inputs change
   onto free spares (flow/eco_map.tcl). Gates whose inputs do not change
   keep their cells. The cells on the counters' paths through released
   logic choose their spares first, a cell with six sinks or more is a
   strong cell of its own function (or a NAND2 or NOR2 and an INVx2 where
   no AND2 or OR2 is left within 8 um), and the new loads of a register's
   net share one spare buffer placed near the register.
3. It holds every untouched net as special wiring of the same shapes, cuts
   the wiring of nets that only lost pins back to their kept pins, and
   routes the new and changed nets on M2 to M4 alone (flow/eco_route.tcl).
   A changed net keeps its wiring on M5 and above, whose pieces become pins
   of the net in the route, so that V4 and the masks above stay as they
   are. Pin vias are kept inside the cells' M1 pins.
4. It splices that wiring into the patched DEF, reads it back, times both
   modes at SS and FF, and writes the final DEF, netlist and merged GDS.
5. It compares every untouched net of the final DEF with release 2.2's,
   byte for byte, and the two GDS files layer by layer.

The make recipes of the layout steps stand in tools/eco.mk, and the run
record "Release 2.2.1 ECO" holds the figures.

At that commit the own checks of the project run on the ECO layout at both
periods with ``make eco-own-checks-grades``. The scan chains are traced from scan_in to
scan_out through the ECO's netlist, and the chain list written from the
trace gives the shift run its lengths. The reset run takes the patched RTL
and the ECO's netlist, and the clock check the final stage's clock report.
The spare check reads the list of spares that the map took
(build/eco/layout/eco_1_map_spares.txt). Each spare on that list must have
every pin on a net, one input at least on a signal net and an output with
a load, and every other spare must still be unused, with its inputs on the
tie-low net and its output open. Counts, fixed places and reach are held as
on release 2.2. ``make views`` writes the hand-off views of release 2.2.1
from the ECO's final database, with each grade's func constraints alone.
Those lack the crossing bound that the ECO's sign-off read, which release
2.3 no longer needs (section 14.1).


11 Release 2.0
==============

Release 2.0 is one new layout of the block, with one GDS, netlist and
abstract, signed off at two grades of core_clk. Ports, outline, pins and
register map are those of release 1.1, and the function is release 1.1's.

11.1 Grades
-----------

The grades differ in the core_clk period and everything that follows from
it, as listed below. The ring clock, shift mode, corners, SLVT cap, IR drop
limit, outline and throughput target are the same at both.

=========================== ================== ==================
Figure                      937.5 ps grade     833.3 ps grade
=========================== ================== ==================
core_clk                    1.0667 GHz         1.2 GHz
setup uncertainty           28.125 ps          25 ps
ingress port budget         375 ps (40%)       333.3 ps (40%)
egress port budget          420 ps (44.8%)     375 ps (45%)
crossing and reset bounds   0.9375 ns          0.8333 ns
SRAM power for the IR drop  5 mW               5.625 mW
own clock skew bound        93.8 ps            83.3 ps
sign-off configuration      rs_encoder         rs_encoder_1200
=========================== ================== ==================

Each grade's func and shift SDC is written from its limits by
scripts/grade_sdc.py. Synthesis and layout close against the 833.3 ps
grade, and the layout is then signed off at both.

11.2 Logic changes
------------------

A trial of the release 1.1 RTL at 833.3 ps (run 26) missed on the
scheduler's issue decision and the event counters at placement, and after
the clock trees on the context clock gate enables as well, with the
product XOR tree and the egress port within a few ps. The changes below took every class
to +26 ps or more at 833.3 ps after the clock trees (runs 27 and 28). Bank
read to bank write stays at 5 to 6 cycles, and the bench gives 1.1949
cycles per beat for sustained 32+8 (1.1903 in release 1.1).

=================================== ===========================================================
Class                               Change
=================================== ===========================================================
scheduler issue                     every input of the butterfly decision comes from flops: a
                                    pair register in rs_ingress, the egress choice a cycle
                                    ahead, registered conflicts and one-hot age picks (the
                                    note "rs_encoder 2.0 scheduler and ingress changes")
context clock gate enables          each context gate's enable comes from flops and keeps its
                                    reset term
product XOR tree                    the multiplicand b or a ^ b is formed ahead of the operand
                                    registers, after the operand source select (section 3.2)
read crossbar select                a select register for each 32-bit group of a port
registers and counters              counters in 16-bit halves with a registered carry, and the
                                    SKEW word registered before the response (section 4.3)
=================================== ===========================================================

The schedule model checks the changed issue pipeline with its three rules
over every valid (k, m), with and without stalls. It does not model the
registered conflict flags, which an RTL assertion guards. Its cycle counts
agree with the RTL's since its bank map was given the w[5] and x[2] terms
of section 3.4 (design review, row 43). ``make schedule-compare`` finds the
six phases of the traced schedule run equal to the model event for event,
and ``make sim-codes`` finds the same for all 288 phases of the 144 valid
codes (sections 8.1 and 8.2). The design review lists the findings on the
change with their resolution (rows 30 to 48).

11.3 RTL freeze
---------------

The RTL of release 2.0 is frozen at commit 76af3c3, the last change to the
logic of rtl/. Its synthesis at SS against the 833.3 ps grade gives 66,683
cells (66,675 standard cells and the eight SRAMs), 12,541 registers and
9,701.5 um2 of standard cells, 3.3% more than at the freeze of release 1.0
(section 8.4). The outline of section 6.1 stays as it is, and the
floorplan reads 51.6% of the free area against 50% within 2 points. Every
later change to the RTL must give its reason as section 8.4 says.

12 Release 2.1
==============

Release 2.1 is one new layout of the block that brings the power of each
instance in the workload run within 84.0 mW at the 937.5 ps grade and
93.0 mW at the 833.3 ps grade, measured as in release 2.0: the sign-off's
power figure of the locked testbench's workload run on the final netlist at
TT, with each SRAM at its typical model and the limits' SRAM estimate on
top. Function, ports, outline, pins, register map, throughput and every
other limit are those of release 2.0.

12.1 Where the power goes
-------------------------

The SRAMs' part is fixed, since each bank is clocked and enabled only in a
cycle with an access and every value is read exactly once. The cut comes
from the standard cells, 3.74 mW of 35.22 mW at 937.5 ps and 4.43 mW of
38.83 mW at 833.3 ps. The breakdown of release 2.0's layout by unit and
cell class (``make power-breakdown``) put 6.0 mW at 937.5 ps in the 4,205
registers that no gate stopped, 1.17 mW of it in the skew table alone and
2.32 mW in rs_ingress. Outside the stripes they drew 5.1 mW, the largest
class there (run record "Power of release 2.1").

12.2 Changes
------------

The changes below are each measured in that run record.

=================================== ===========================================================
Part                                Change
=================================== ===========================================================
clock gates (RTL)                   twelve new gates on registers that load rarely: the skew
                                    table, each beat-queue data entry, the pair words, the
                                    egress spare and the five event counters (section 4.5),
                                    which stop 2,876 registers
power recovery (layout)             a stage after detailed routing that removes buffers with
                                    slack on both sides, sizes cells down and moves them to a
                                    slower threshold on paths with slack, at the 833.3 ps
                                    constraints, keeping setup at SS and hold at FF at the
                                    floors of flow/settings.tcl
clock tree and hold repair (layout) the core_clk tree from larger buffers in fewer levels, the
                                    scan chains stitched again along the tree's leaf nets, and
                                    hold into the SRAMs repaired at global routing alone
=================================== ===========================================================

Every new gate's enable is a register or a registered superset of its load
with the load kept on the D side, and no port reaches a gate enable. The
skew table keeps its write select on the D side, since it keeps its
contents through either reset and reset opens every gate. The distance
from issue to bank write, the pair handshake and the hazard window are
unchanged, so the schedule model's rules are untouched. The design review
lists each gate and rule with its assertion and fault (rows 49 to 66).

12.3 RTL freeze
---------------

The RTL of release 2.1 is frozen at commit 1242ba5. Its logic last changed
at 9627940, and the two later commits changed an assertion and a comment.
Synthesis at SS against the 833.3 ps grade gives 66,827 cells (66,819
standard cells and the eight SRAMs), 12,546 registers and 9,708.8 um2 of
standard cells, 7.3 um2 more than release 2.0. The floorplan reads 51.7% of
the free area against 50% within 2 points. Every later change to the RTL
must give its reason as section 8.4 says.


13 Release 2.2
==============

Release 2.2 is one new layout of release 2.1's block with spare cells in
its base layers, so that a later functional change can be made in the
metal and via masks alone. RTL, function, ports, outline, pins, register
map and every limit are those of release 2.1.

13.1 Spare cells
----------------

Spares stand in clusters near the control logic, where a change made in
metal lands: the registers, counters, ring node, scheduler, ingress framing
and egress control. The 256-bit data registers of ingress and egress and
the lanes are left out, since a change there needs hundreds of cells. Each
cluster holds the cells below, every input on the cluster's tie-low cell and
every output open. Sizes are those that repair picks, so that a change can
use a spare where the flow would have placed a new cell. Hold repair of
release 2.1 took BUFx2 for 645 of its 682 buffers, and the scan enable tree
drives 24 loads from a BUFx4, so a BUFx6f serves about 32 loads over 20 um.
The control units are RVT for 64% (scheduler) to 98% (ring node) of their
cells at placement, so every spare is RVT.

========================== ====================== =============== =========================
Function                   Cell                   Per cluster     Serves
========================== ====================== =============== =========================
NAND2, NOR2, INV           NAND2x1, NOR2x1, INVx2 2 each          decode, enables, polarity
AND2, OR2                  AND2x2, OR2x2          1 each          terms of a load or clear
AOI21, OAI21, AOI22, OAI22 AOI21x1 and the like   1 each          selects, set and clear
XOR2, XNOR2                XOR2x2, XNOR2x2        1 each          compares
BUF                        BUFx2, BUFx6f          1 each          hold repair, long wires
scan flop                  SDFHx1                 1 (lower arm 2) state
tie-low                    TIELOx1                1               the spares' inputs
========================== ====================== =============== =========================

The grid follows release 2.1's placement. The lower arm right of the lower
bank row, 95.0 x 87.8 um, holds the scheduler, registers, ring node, egress
control and the ingress framing registers, which were placed at x 172 to
259 um and y 10 to 80 um. The band between the SRAM keep-outs, 164.5 x
59.9 um, holds the ingress write selects and the scheduler's ingress issue
at x 134 to 157 um. Its columns stand in every second gap between the slice
columns, so that a cluster never lands on a slice. Every control register
must lie within 15 um of a cluster, and half the diagonal of a grid cell
is under that in both regions.

=========== ============= ============= =========== =======================
Region      Grid          Pitch (um)    Clusters    Half diagonal (um)
=========== ============= ============= =========== =======================
lower arm   5 x 4         19.0 x 21.9   20          14.5
band        8 x 3         20.4 x 20.0   24          14.3
=========== ============= ============= =========== =======================

The 44 clusters hold 812 cells (20 x 19 and 24 x 18). The placement stage
creates them after global placement at their grid points, the resize stage
fixes them once they are legal, and no later stage may move, resize or
remove them. The floorplan utilization is read before the spares exist and
stays 51.7%, while the placed utilization counts them and gives their area
on its own. The spare flops have no clock and no scan chain while unused.
The flow's timing setup check, the floorplan and scan check and the
equivalence of the placed netlist accept exactly the flops of the spare
list with all four inputs (CLK, D, SI, SE) tied and the output open, and
stop on any other flop without a clock or chain.

The layout built at commit 6ed607f (``make final THREADS=4``) gave the
figures below. Release 2.1's are run 43's, and its placed utilization is
from the placement log of a rebuild at 39714f8, whose figures after the
recovery stage equal run 43's.

======================================= ============== ==============
Figure                                  Release 2.1    With spares
======================================= ============== ==============
spare cells, area                       none           812, 100.3 um2
placed utilization (7_place)            59.3%          59.8%
routed utilization (own check)          62.3%          62.7%
worst distance, register to cluster     none           14.5 um
setup at SS after recovery, 833.3 ps    +36.6 ps       +41.3 ps
hold at FF after recovery               +14.1 ps       +12.7 ps
global route, gcells over the reserve   832            457
detailed route violations               0              0
sign-off setup, 937.5 ps                +126.6 ps      +102.6 ps
sign-off setup, 833.3 ps                +50.0 ps       +43.2 ps
sign-off hold, both grades              +12.3 ps       +13.4 ps
sign-off power at TT, 937.5 ps          83.34 mW       83.16 mW
sign-off power at TT, 833.3 ps          92.49 mW       92.29 mW
======================================= ============== ==============

``make spares-check`` gave the distance on the final DEF, where the worst
of the 2,166 control registers is a scheduler context register 14.5 um from
cluster c11. The sign-off figures with spares come from runs of the
sign-off command with the slack, electrical and power checks of each grade,
and at 833.3 ps also size, equiv, rtl, structure, crossings, placement,
macros, grid, routing and the other timing checks, all of which passed.
The ir, drc, lvs, gatesim and record checks were not run on it. The spares draw 0.12 uW in the power check at 833.3 ps. The
worst setup path of both grades is now the ingress port path from
s_axis_tvalid to the beat queue (u_ingress.data_q[774]).


14 Release 2.3
==============

Release 2.3 is one new layout of the block with CONTROL bits [6:2], each
clearing one counter, as the interface specification gives them (sections
4.2 and 4.3). That function was first made as release 2.2.1 in metal and
via masks alone on release 2.2's routed database (section 10.2). Release
2.3 takes it into rtl/ with the counter clears and reads of section 4.3,
and is laid out with release 2.2's flow, spare cells included. Ports,
outline, pins, register map, throughput and every limit are those of
release 2.2.

14.1 Logic
----------

rs_regs forms the mask clear_select, bit 1 for every counter OR-ed with bit
2+n for counter n, from the request data. A CONTROL write with any of bits
[6:1] set loads the mask into clear_pending_q at its access, and each
selected counter loads zero at the next edge through its own gate. Events
reach the counters one edge after their ports, so that edge drops every
event up to and including the write's own cycle at the ports, and the clear
wins over an event of that cycle for bit 1 and for bits [6:2] alike. A
write with bits [6:1] at 0 loads no bit, and a counter that the write does
not select keeps its gate closed and counts on. Counter reads are answered
one cycle after the access, from the counter as the access's edge left it
(section 4.3).

The request data enter only the D side of clear_pending_q, under the same
synchronized request as every other capture of the request fields, so
each counter's gate enable is its event register or its own pending bit,
both core_clk flops. No path runs from the ring node's request registers
to a gate enable, and the func constraints of each grade need no bound
beyond those of section 4.3. The assertion that no access meets a pending
clear holds that no read falls between a write and its clear.

The second testbench checks the function with three runs (section 8.2).
counter_gates checks each gate against its event and pending bit,
counter_clear clears every mask in traffic with the other counters kept as
running totals, and counter_timing puts a port event of each counter in the
very cycle of a clearing write or a read, in several phases of ring_clk
against core_clk.

14.2 Status
-----------

The RTL of release 2.3 is frozen at commit be92cd4. Synthesis at SS
against the 833.3 ps grade gives 66,676 cells (66,668 standard cells and
the eight SRAMs) and 12,550 registers, against 66,827 and 12,546 in
release 2.2, and the floorplan reads 51.7% of the free area as before.
The layout of run 64, built at commit c54a1e4 and byte for byte again in
runs 65 and 67 from clean clones, keeps +35.5 ps of setup at SS and
+13.1 ps of hold at FF after the recovery stage at 833.3 ps. The release
run 67, from a clean clone of commit 9b48448, gave SIGNOFF PASS at
--release with both configurations, and the own checks passed at both
periods (runs/release_2_3.rst). Its figures are listed below.

=================================== ============== ==============
Figure                              937.5 ps       833.3 ps
=================================== ============== ==============
power at TT, workload               83.25 mW       92.37 mW
setup, sign-off                     +89.9 ps       +33.8 ps
hold, sign-off                      +12.9 ps       +12.9 ps
static IR drop, VDD and VSS         1.67%, 1.60%   1.83%, 1.75%
core_clk skew at SS (own check)     61.5 ps        61.5 ps
faults caught                       15 of 15       15 of 15
=================================== ============== ==============
