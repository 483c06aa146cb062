..
   ============================================================================
   interface.rst
   Ports, streams, register ring and registers
   ============================================================================

====================================
 rs_encoder interface specification
====================================

The encoder takes a write stripe of k data shards on an AXI4-Stream slave
port and returns its m parity shards on an AXI4-Stream master port. Code
parameters, the skew table and the counters are reached through a node on
the DPU's register ring. The core runs on core_clk and the ring node on
ring_clk, which are asynchronous to each other. The code and the standard
contents of the skew table are defined in the block specification
(sections 2.3 and 2.4), and the reference model is bit-exact to it.


1 Ports
=======

The ports are listed below. Budgets apply in the functional mode (func) and
are the delay outside the block, counted from the mean arrival of the clock
at the block's registers. The hold side of every budget is 0 ps.

=============== ===== ===== =============== ================ ====================
Port            Dir   Width Clock           Edge             Budget (func)
=============== ===== ===== =============== ================ ====================
core_clk        in    1                     left, lower arm
core_rst_n      in    1     asynchronous    left             max delay 0.9375 ns
s_axis_tvalid   in    1     core_clk        left             input 375 ps
s_axis_tready   out   1     core_clk        left             output 375 ps
s_axis_tdata    in    256   core_clk        left             input 375 ps
s_axis_tuser    in    6     core_clk        left             input 375 ps
s_axis_tlast    in    1     core_clk        left             input 375 ps
m_axis_tvalid   out   1     core_clk        bottom           output 420 ps
m_axis_tready   in    1     core_clk        bottom           input 420 ps
m_axis_tdata    out   256   core_clk        bottom           output 420 ps
m_axis_tuser    out   6     core_clk        bottom           output 420 ps
m_axis_tlast    out   1     core_clk        bottom           output 420 ps
ring_clk        in    1                     right, lower arm
ring_rst_n      in    1     asynchronous    right, lower arm max delay 0.9375 ns
ring_in_valid   in    1     ring_clk        right, lower arm input 5 ns
ring_in_data    in    48    ring_clk        right, lower arm input 5 ns
ring_out_valid  out   1     ring_clk        right, lower arm output 5 ns
ring_out_data   out   48    ring_clk        right, lower arm output 5 ns
scan_en         in    1     both clocks     left             held at 0
scan_in         in    8     see below       left             not used
scan_out        out   8     see below       bottom           not used
=============== ===== ===== =============== ================ ====================

Every input is taken as driven by BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF, in both modes. In the scan shift mode (shift) both clocks
run at 100 MHz and every input and output has a budget of 5 ns. Scan chains
0 to 6 are clocked by core_clk and chain 7 by ring_clk. The chains are
stitched in the layout, so in RTL simulation scan_out is 0. scan_en must be
held at 0 in functional operation, because it also forces every clock gate
open. The supplies VDD and VSS are pins on M7 and are described in the
integration notes.


2 Streams
=========

2.1 Ingress
-----------

A stripe is a sequence of columns, and a column is one 256-bit word of
each of the k data shards. Each ingress beat carries the word of one shard
and is transferred on a rising core_clk edge with s_axis_tvalid and
s_axis_tready both 1. The fields of a beat are given below.

=============== =========================================================
Field           Content
=============== =========================================================
s_axis_tdata    symbol i of the word in bits [16i+15:16i], i = 0 to 15
s_axis_tuser    shard index, 0 to k-1
s_axis_tlast    1 on the last beat of the stripe, else 0
=============== =========================================================

The beats of a column come in shard order 0 to k-1, and columns follow one
another without a gap in the shard sequence. A symbol is a 16-bit value in
Cantor coordinates, and symbol position i of every shard in a column forms
one codeword. s_axis_tlast may only be 1 on shard k-1, and a stripe can
hold any number of columns. k and m are taken from the CODE register at the
first beat of each stripe and hold for the whole stripe.

s_axis_tready is 1 only while the engine is enabled or a stripe is open
(section 4.2), and can drop at any time to hold off the source.
s_axis_tready never depends on s_axis_tvalid in the same cycle.

2.2 Egress
----------

For each column the block sends the m parity words in parity order 0 to m-1,
and columns leave in the order in which they arrived. Data shards are not
repeated on egress. The fields of a parity beat are given below.

=============== =========================================================
Field           Content
=============== =========================================================
m_axis_tdata    parity symbol of position i in bits [16i+15:16i]
m_axis_tuser    parity index, 0 to m-1 (bits [5:4] are 0)
m_axis_tlast    1 on parity m-1 of the last column of the stripe, else 0
=============== =========================================================

While m_axis_tvalid is 1 and m_axis_tready is 0, tdata, tuser and tlast are
held. m_axis_tvalid falls without a transfer only when the core domain
enters reset. A stalled sink holds up egress only, and ingress stops when
the block has no room left for another column. No beat is lost.

The block reads a parity word only while its two egress entries have room
for every read in flight, so it sends at most two parity beats in any five core_clk cycles in which
m_axis_tready is 1 (two in four in release 1.1). A
lone 32+8 column takes 119 cycles from its first data beat to its last
parity beat, both counted, in the RTL and in the schedule model (block
specification, section 8.1), whose release 1.1 pipeline gives 114.

2.3 Throughput
--------------

For k = 32 and m = 8, with s_axis_tvalid and m_axis_tready held at 1, the
block accepts data beats at an average of at most 1.35 core_clk cycles per
beat. The figure is measured over at least 256 columns (for example two
stripes of 128 columns) as the number of cycles from the first accepted
data beat to the last, both included, divided by the number of accepted
beats. The testbench prints it as ``FIGURE cycles_per_beat``.


3 Register ring
===============

3.1 Flit
--------

The ring carries one 48-bit flit per ring_clk cycle. A cycle with
ring_in_valid = 0 is an empty slot, and its data is ignored. The fields of
a flit are given below.

=========== ========= ========================================================
Bits        Field     Values
=========== ========= ========================================================
[47:46]     kind      0 read request, 1 write request,
                      2 read response, 3 write response
[45:44]     status    0 OK, 1 BUSY, 2 ERROR (requests carry 0, 3 is not used)
[43:38]     hop       hop count, 0 to 63
[37:32]     address   register address
[31:0]      data      write data, or read data in a response; ignored in a
                      read request
=========== ========= ========================================================

A response has the kind of its request (read request 0 gives read
response 2, write request 1 gives write response 3), the request's address
and status OK, BUSY or ERROR. Its data is the register value for a read
with status OK and 0 in every other response.

3.2 Forwarding and addressing
-----------------------------

ring_out is registered, so a flit sampled from ring_in at one rising edge is
driven on ring_out from that edge until the next. Every flit that passes a
node is delayed by one cycle.
A request with hop count 0 is for this node. A request with any other hop
count is forwarded with its hop count decreased by one. A response is always
forwarded, with its hop count increased by one and held at 63. A response
leaves the node that sends it with hop count 0.

A requester therefore sends a request with hop count h to reach the node h
places downstream of it (h = 0 for the first node). In a ring of N nodes
besides the requester, the response of the node at hop h returns with hop
count N-1-h, which tells the nodes apart for N up to 64. No node has an
identity strap, and both encoder instances are the same netlist.

3.3 Requests for this node
--------------------------

The node holds at most one access. It is idle, busy (an access is
outstanding in the core) or holding a waiting response. The table below
gives, for each input slot, the slot that the node puts out in its place one
cycle later and the state that follows. Core in reset means the core reset
as seen by the ring node (section 5.1).

=================== ============================ =========================== ===============================
Input slot          State                        Output slot                 Next state
=================== ============================ =========================== ===============================
empty               response waiting             the waiting response        idle
empty               idle or busy                 empty                       unchanged
request, hop 0      response waiting, core       the waiting response        busy with the new request
                    running
request, hop 0      response waiting, core in    the waiting response        idle, new request dropped
                    reset
request, hop 0      busy                         BUSY response               busy
request, hop 0      idle, core in reset          ERROR response              idle
request, hop 0      idle, core running           empty                       busy with the new request
request, hop h > 0  any                          request with hop h-1        unchanged
response, hop h     any                          response with hop           unchanged
                                                 min(h+1, 63)
=================== ============================ =========================== ===============================

An access changes the node from busy to response waiting when the core's
acknowledgment reaches the ring node, or at once with status ERROR when the ring node sees the
core enter reset. Every request for this node gets exactly one response,
except a request dropped as in the table above or by a ring reset
(section 5.3). A requester that gets no response must recover by its own
time-out, and the node has none.

With both clocks at their nominal frequencies and only empty slots
following, the response to a request is on ring_out no later than 6
ring_clk cycles after the cycle in which the request was on ring_in.


4 Registers
===========

4.1 Map
-------

Registers are 32 bits wide and live in the core domain. Bits not listed
read as 0 and are ignored on write. The map is given below.

=========== ========= ====== ============ ===========================================
Address     Name      Access Reset        Content
=========== ========= ====== ============ ===========================================
0x00        CONTROL   RW     0x00000000   enable, clear_counters, clear_counter
0x01        CODE      RW     0x00000820   k, m
0x02        STATUS    RO     0x00000001   idle, enable, stripe_open
0x03        STRIPES   RO     0x00000000   stripes closed at ingress
0x04        BEATS     RO     0x00000000   ingress beats accepted
0x05        PARITY    RO     0x00000000   egress beats sent
0x06        ERRORS    RO     0x00000000   ingress framing errors
0x07        STALLS    RO     0x00000000   ingress stall cycles
0x08-0x1F   none                          not mapped
0x20-0x3F   SKEW      RW     none         skew table, two entries per word
=========== ========= ====== ============ ===========================================

4.2 Control, code and status
----------------------------

The fields of CONTROL, CODE and STATUS are given below.

=========== ======= ================ =====================================================
Register    Bits    Field            Meaning
=========== ======= ================ =====================================================
CONTROL     0       enable           1 lets new stripes start
CONTROL     1       clear_counters   writing 1 clears all five counters, reads 0
CONTROL     [6:2]   clear_counter    from release 2.2.1: writing 1 to bit 2+n clears
                                     counter n alone (n = 0 to 4: STRIPES, BEATS,
                                     PARITY, ERRORS, STALLS), reads 0. Releases
                                     2.2 and earlier ignore these bits on write.
CODE        [5:0]   k                data shards, 1 to 48
CODE        [12:8]  m                parity shards, 4, 8 or 16
STATUS      0       idle             no stripe open, no column held, all parity sent
STATUS      1       enable           CONTROL.enable as last written
STATUS      2       stripe_open      a stripe has started and its tlast beat has not
                                     yet been accepted
=========== ======= ================ =====================================================

A write of CONTROL sets enable from bit 0 every time, so a write that only
clears counters must repeat the current enable value. From release 2.2.1 a
write may set bit 1 and any of bits [6:2] together: the counters cleared
are all five if bit 1 is set, else those whose bit is set. A write with
bits [6:1] at 0 clears none, and one with bits [6:2] at 0 behaves as in
release 2.2 and earlier. Clearing enable
takes effect at the next stripe boundary. An open stripe is still accepted
to its end, and s_axis_tready then stays 0 while enable is 0. Setting
enable again before the boundary has no visible effect. stripe_open stays 1
through the beats that are discarded after a framing error (section 6), so
that a source is always drained up to its tlast.

A valid code has 1 <= k <= 48, m in {4, 8, 16} and k + m <= 64.

4.3 Counters
------------

Each counter is 32 bits wide, wraps, and is cleared by a core reset, by
clear_counters and, from release 2.2.1, by its own clear_counter bit. A ring
reset leaves the counters as they are. The events
counted are given below.

=========== ===================================================================
Counter     Increments once for each
=========== ===================================================================
STRIPES     accepted beat with tlast that ends a stripe, and framing error
BEATS       accepted ingress beat, including discarded ones
PARITY      egress transfer
ERRORS      framing error
STALLS      core_clk cycle out of reset with s_axis_tvalid 1 and
            s_axis_tready 0, whether enabled or not
=========== ===================================================================

A beat with tlast that ends the discarding after a framing error is counted
in BEATS only, since the stripe was already counted at the error. A
framing error on a beat with tlast is counted once in STRIPES. When a
clear of a counter (clear_counters, or its clear_counter bit) and a
counted event of that counter fall in the same core_clk cycle, the clear
wins and the event is not counted. A counter that a write does not clear
counts on unchanged. A counter read is answered one core_clk cycle after
the core performs it, as a SKEW read is. Its value includes every event
up to the cycle before the one in which it is performed, and an event of
that cycle may or may not be included (section 7).

The per-counter clear of release 2.2.1 serves a driver that measures
throughput and stalls over windows of its own choosing while it keeps
ERRORS and STRIPES as running totals from reset, which it compares with
its own count of handled errors. Clearing ERRORS after handling an error
could lose the next one: a clear write reaches the core at least one ring
round trip after the read that saw the count, and an error in between
would be cleared unseen while STRIPES counted it. Such a driver clears
BEATS, PARITY and STALLS (bits 3, 4 and 6) at the start of each window and
never clears ERRORS or STRIPES.

4.4 Skew table
--------------

Word n of SKEW (address 0x20 + n, n = 0 to 31) holds entry 2n in bits [15:0]
and entry 2n+1 in bits [31:16]. Entries are 16-bit symbols in Cantor
coordinates. Entries 0, 1, 3, 7, 15, 31 and 63 are not stored. The halves of
SKEW that hold them (both halves of word 0 and the upper half of words 1, 3,
7, 15 and 31) are ignored on write, and the datapath reads these entries as
0 whatever was written. A word write that includes them is accepted
normally and stores the entries that are kept.

The table has no reset. It is undefined after power-up and keeps its
contents through a reset of either domain, so software must write all 32
words before the first stripe. The block computes with the table as it was
loaded.

A read of word n returns entries 2n and 2n+1 as they are stored, in the
same halves as the write. The halves that hold the entries that are not
stored read as 0. A read of SKEW is accepted whatever enable and idle are,
because it does not disturb the datapath, and a read during a stripe
returns the table that the stripe computes with. A read of a word that has
not been written since power-up returns an undefined value. Software can
therefore check the table after loading it, and after any write that was
answered with ERROR.

4.5 Refused accesses
--------------------

A refused access has no effect. The cases are given below.

================================================== ======== ======
Access                                             Status   Data
================================================== ======== ======
request while the node is busy (section 3.3)       BUSY     0
request while the core is in reset (section 3.3)   ERROR    0
read of 0x08 to 0x1F                               ERROR    0
write of 0x02 to 0x1F                              ERROR    0
write of CODE or SKEW while enable is 1            ERROR    0
write of CODE or SKEW while idle is 0              ERROR    0
write of CODE with an invalid (k, m)               ERROR    0
================================================== ======== ======

Enable and idle are the values of STATUS bits 1 and 0 in the core_clk cycle
in which the write is performed. Once enable is 0 and idle is 1 no stripe
can start, so both stay so until software sets enable.


5 Resets
========

5.1 Timing
----------

core_rst_n and ring_rst_n are active low and can be asserted and released
at any time. Each reset must be held for at least 4 ring_clk cycles (40 ns),
alone or together with the other, and both clocks must run throughout.

Each reset is synchronized separately into core_clk and ring_clk. The table
below counts rising edges of the receiving clock from the change at the
port. Every count can be one higher when the port changes within the setup
window of the synchronizer.

================================================ ====================================================
Edges of the receiving clock                     Behaviour
================================================ ====================================================
1st and 2nd after the port falls                 normal operation, but what the domain takes in at
                                                 these edges is lost with its state
3rd after the port falls to 2nd after it rises   in reset, no transfer at any of these edges
3rd after the port rises, and later              out of reset, normal operation
================================================ ====================================================

From the 2nd edge after the port falls until at least the 2nd edge after
it rises, s_axis_tready and m_axis_tvalid are 0 for the core domain, and
ring_out_valid is 0 for the ring domain. While the ring domain is in reset,
ring_in is ignored, so the node neither answers nor forwards. The ring node treats the
core as in reset over the same span of ring_clk edges counted from
core_rst_n.

5.2 Core reset alone
--------------------

A core reset returns every register except SKEW to its reset value, so
enable is 0 and the counters are 0. The open stripe, every column held and
all parity not yet sent are dropped. Bank contents are not reset and are
never read before they are written again.

The ring node keeps forwarding. A request for this node is answered with
ERROR while the core is in reset. An access that is outstanding when the
ring node sees the reset is answered with ERROR, or with OK if its
acknowledgment reached the ring node in an earlier ring_clk cycle than the
reset. When both are seen in the same cycle, the reset wins and the answer
is ERROR. A core reset also clears the core's acknowledge flag, and that
change can only arrive together with the reset or after it, so it is never
taken for an acknowledgment. A write answered with ERROR may or may not have
been performed, and the only register that keeps such a write is SKEW.
Software reads the SKEW word back, or writes it again. No access is performed twice or in
part.

After the reset, s_axis_tready stays 0 until software sets enable. The first
beat accepted then starts a new stripe and must carry shard index 0. A
source that resumes in the middle of a stripe meets the framing rules of
section 6.

5.3 Ring reset alone
--------------------

A ring reset drops the outstanding request, the waiting response and any
flit passing through the node. The core side of the register handshake is
cleared as well, so the core performs an access only if its request reached
the core before the reset did. In both cases no
response is sent and the requester recovers by its time-out, after which it
repeats the access. A read, or a write other than a CONTROL write that
clears counters, can be repeated safely, and a repeated clear clears its
counters again. A SKEW word can be read back to see whether its write was
performed. Streams, registers, counters and the skew table
are not affected.

5.4 Both resets
---------------

With both resets asserted, every effect of sections 5.2 and 5.3 applies, and
no response is sent for an access in flight. Both domains leave reset
independently, each by the edge counts of section 5.1.


6 Framing errors
================

Within a column the block expects shard index s, counting 0 to k-1. An
accepted beat is a framing error if its tuser is not s, or if its tlast is 1
while s is not k-1. On a framing error the block:

* adds one to ERRORS and one to STRIPES, and discards the beat,
* completes the column in progress with zero words for shards s to k-1
  (a column of zero words if s is 0) and sends its m parity words, with
  tlast on the last of them,
* discards every following beat up to and including the next beat with
  tlast, or nothing more if the erroneous beat had tlast.

The beat after that starts a new stripe, with k and m taken from CODE at
that beat. A beat with tlast 0 on shard k-1 is not an error, and the stripe
continues with the next column.


7 Colliding requests
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - request for this node while its access is outstanding
     - BUSY response in the request's own slot. The request is not
       performed.
   * - request for this node while a response waits
     - The response leaves in the request's slot, and the request becomes
       the outstanding access (dropped, with no response, if the core is in
       reset). A retried request therefore gets through in the slot that
       frees the node, and retries cannot livelock.
   * - ring with no empty slot
     - Forwarded flits keep their slots. A waiting response leaves in the
       first empty slot or in the slot of the next request for this node.
   * - access completes in the cycle in which a request for this node
       arrives
     - Order free. The request meets either a busy node or a waiting
       response, and is handled as above.
   * - two instances on one ring
     - Each is addressed by its hop count, and its responses arrive with a
       hop count that tells it apart (section 3.2).
   * - core reset alone during an access
     - ERROR, or OK if the core acknowledged first. A write answered with
       ERROR may or may not have been performed (section 5.2).
   * - ring reset alone during an access
     - No response. The access is performed once or not at all
       (section 5.3).
   * - both resets during an access
     - No response. Registers other than SKEW return to reset values.
   * - enable cleared during a stripe
     - The stripe runs to its end (its tlast, or the end of the discarding
       after a framing error), then s_axis_tready stays 0. When the write
       and the first beat of a stripe fall in the same cycle, which comes
       first is free.
   * - CODE or SKEW write during a stripe, or before the block is idle
     - ERROR, no effect. Accepted once enable is 0 and idle is 1.
   * - CODE write of an invalid (k, m)
     - ERROR, no effect.
   * - write to SKEW entries 0, 1, 3, 7, 15, 31 or 63
     - The half is ignored, and the entry reads as zero in the datapath and
       in a read of SKEW. The other half of the word is stored.
   * - SKEW read during a stripe, or while enable is 1
     - OK with the stored word. The datapath's reads of the table are not
       disturbed.
   * - SKEW read after a SKEW write refused for enable or idle
     - OK with the word as it was before the refused write.
   * - SKEW read after an accepted SKEW write of the same word
     - OK with the new word. The table is written before the write's
       response leaves the node.
   * - clear_counters and a counted event in one cycle
     - The clear wins.
   * - counter read in a cycle in which it counts
     - Order free. The read returns the value before or after the event.
   * - wrong tuser, or tlast before shard k-1
     - Framing error (section 6).
   * - core reset alone in the middle of a stripe
     - The stripe is dropped (section 5.2). If the source resumes with a
       beat whose tuser is not 0, that beat is a framing error and input is
       discarded up to tlast. If it resumes at a column boundary, the rest
       of the stripe is encoded as a stripe of its own.
   * - egress stalled
     - Ingress stops once no column can be held. Nothing is lost, and
       STALLS counts the cycles.


8 Changes in release 1.1
========================

Release 1.1 makes SKEW readable. In release 1.0 a read of 0x20 to 0x3F was
refused with ERROR, so software had to write all 32 words blind after
power-up, after a write answered with ERROR and after a ring reset. The
changes are given below. Writes, the datapath, the throughput and every
other access are as in release 1.0.

=================================== ===================================== =========================================
Item                                Release 1.0                           Release 1.1
=================================== ===================================== =========================================
read of SKEW (0x20 to 0x3F)         ERROR, data 0                         OK with the stored word (section 4.4),
                                                                          whatever enable and idle are
SKEW access in the map              WO                                    RW
refused reads                       0x08 to 0x3F                          0x08 to 0x1F
=================================== ===================================== =========================================


9 Changes in release 2.0
========================

Release 2.0 keeps release 1.1's ports, register map and function, and adds
a 1.2 GHz grade of core_clk (833.3 ps) beside the specification's 937.5 ps.
The port budgets of the 1.2 GHz grade keep the same shares of its period,
40% on ingress and 45% on egress. What a user of the block sees change is
listed below.

=================================== ===================================== =========================================
Item                                Release 1.1                           Release 2.0
=================================== ===================================== =========================================
core_clk                            937.5 ps                              937.5 ps or 833.3 ps, one layout
read of SKEW                        answered with every other access      answered one core_clk cycle later, within
                                                                          the response time of section 3.3
parity beats with m_axis_tready 1   at most two in four core_clk cycles   at most two in five (section 2.2)
sustained 32+8 in the testbench     1.1903 cycles a beat                  1.1949 cycles a beat
=================================== ===================================== =========================================


10 Changes in release 2.3
=========================

Release 2.3 keeps the ports, the register map and the function of release
2.2.1, whose CONTROL bits [6:2] clear one counter each. What a user of the
block sees change against release 2.2.1 is listed below.

=================================== ===================================== =========================================
Item                                Release 2.2.1                         Release 2.3
=================================== ===================================== =========================================
event in the cycle of a clear       counted after the clear               not counted, the clear wins (section 4.3)
counter read                        without the event of the cycle before with every event up to the cycle before
                                    the access                            the access (section 4.3)
response to a counter read          with every other access               one core_clk cycle later, within the
                                                                          response time of section 3.3
=================================== ===================================== =========================================
