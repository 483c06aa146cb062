..
   ============================================================================
   long_nets_2_2.rst
   SRAM read nets on M4 to M7 for release 2.2
   ============================================================================

============================================
 SRAM read nets on M4 to M7, runs 46 to 49
============================================

Each of the eight fakeram7_64x256 banks drives 256 read nets from its rd_out
pins on M4 to the read crossbar, the lanes of both butterfly units and the
egress read port, so each read net has six or seven loads across the band.
Release 2.1 closes the 1.2 GHz grade with +27.5 ps of setup at SS after
detailed routing. Two builds of run 41's flow that differed in the port
buffer of scan_out[7] gave +31.3 and -102.3 ps there, through one read net
that the detailed router laid 94 um on M2 and M3 (clock_tree_2_1.rst).
Release 2.2 adds spare cells, which move placement, so the read nets must
no longer depend on where the router happens to lay them.

1 Read nets of release 2.1
==========================

``make long-nets`` lists the SRAM read nets and every signal net of 60 um
or more of a routed stage, with the wire of each on every layer (from the
stage's DEF) and the worst setup slack through it (``make net-slacks``, on
extracted wires against the 1.2 GHz grade's constraints). It stops on any
DEF line that it cannot read, on a read pin that is on no net and on a net
of the list without its slack, and ``make long-nets-cases`` shows each of
those failures and that of a read net over the bound. The threshold of
60 um is where a net laid on M2 rather than M4 costs about 8 ps more of
wire delay, half of r c L squared with the platform's values of setRC.tcl
(46.2 and 20.3 ohm/um, 0.185 and 0.189 fF/um), about a third of the setup
that release 2.1 keeps after routing.

Release 2.1's layout, rebuilt from commit 39714f8 in another checkout
(12_final.odb of sha256 d474645bd1de, as in run 45), was read with
``make long-nets NETS_DIR=DIR NETS_OUT=build/long_nets/release_2_1``, DIR
being that checkout's layout folder, and gave the figures below (12_final,
lengths in um, slack in ps). The bound of 20 um below M4 failed, as it
must on this layout.

.. code-block:: text

   class    nets  length um    low um   longest  most low   worst ps
   read     2048   204964.1   36739.8     259.2     142.2      56.27
   long     3440   319265.7   42274.9     341.4     115.1      38.34
   share by layer: M1 0.0%, M2 7.5%, M3 7.6%, M4 16.5%, M5 20.7%, M6 34.0%, M7 13.8%

   class    length      low  slack ps  net (driver)
   read      162.3    142.2    129.08  _6846_ (gen_bank[5].u_bank.u_sram/rd_out[243])
   read      189.5    132.5    137.30  _5566_ (gen_bank[0].u_bank.u_sram/rd_out[243])
   read      148.1    128.4     93.73  _5521_ (gen_bank[0].u_bank.u_sram/rd_out[198])
   FAIL  long nets: 593 of 2048 read nets have more than 20.0 um below M4, most 142.2 um on _6846_

Of the read nets, 18% of the wire lay on M2 and M3 (17.2 mm on M2, 19.5 mm
on M3). 593 read nets had more than 20 um there, 265 more than 40 um and 35
more than 94 um. The bound of 20 um allows the ways into six or seven
loads' pins, and 20 um of M2 cost under 2 ps by the same reckoning. The 3,440 other nets of 60 um or more had 42.3 mm on M2
and M3, up to 115 um for one net.

2 Fix
=====

The global route, detailed route and recovery stages keep the read nets on
M4 to M7 (long_net_pins and long_net_layers in flow/settings.tcl,
flow/long_nets.tcl). OpenROAD has no layer range for a single net, so the
stages take it from a hook of the tool folder (tools/net_layers.tcl), and a
stage without the hook stops. Only the ways into the cells' pins leave the
range. The read nets start on M4 at the SRAM pins, and M2 and M3 have 1.8
to 2.3 times its resistance, so on M4 to M7 a read net's delay no longer
turns on the layers that the router picks.

The first trial kept the 2,807 other nets whose pins span 60 um or more on
M4 to M7 as well. Its global route ended with 1,206 and 980 gcells over the
reserve, and detailed routing began with 319,637 violations, shorts on M6
the largest part, against 29,629 in release 2.1. It reached none after about
15 minutes and then spent over 17 more in a phase on one thread, where it
was stopped after 34 minutes. Those nets stay free, so the fix covers the
read nets alone.

3 Runs
======

Every run started from the same placement, 8_resize of release 2.1 byte for
byte, and run 46's tree stage gave release 2.1's 9_cts byte for byte. The
runs are listed below.

=== ========= ================================================================
Run Commit    Content
=== ========= ================================================================
46  6d3fced   build A: the fix with the port buffer of scan_out[7], global
              and detailed route at THREADS=4 on the branch's 9_cts, from a
              scratch copy of flow/ whose selection gave the 2,048 read nets
              alone, as long_nets.tcl of 6d3fced does
47  d2c8152   build B: the fix without that buffer, ``make THREADS=4
              BUILD=build/trial_b build/trial_b/layout/11_drt.odb`` with
              ``set keep_port_buffers 1`` taken out of flow/cts.tcl
48  39714f8   build C: release 2.1's flow without that buffer, the same line
              taken out, from release 2.1's 8_resize to 11_drt at THREADS=4
=== ========= ================================================================

Release 2.1 and build C, and builds A and B, are the pairs that differ in
one cell at the tree stage's input, as release 2.1's trial did. The tree
stage's own repairs then part: B's and C's 9_cts have 78 fewer cells than
release 2.1's, and 5,563 cells of the same name differ in master or place.
C's 9_cts equals B's byte for byte, and A's equals release 2.1's, so each
build with the fix has a twin without it on the same tree.

4 Results
=========

The flow's own figures are listed below, from the stage logs of 10_grt and
11_drt (setup at SS and hold at FF with the 1.2 GHz grade's constraints, in
ps), with the read nets' figures of ``make long-nets NETS_STAGE=11_drt`` on
each build.

================================ ============ ============ ============ ============
Figure                           Release 2.1  C, no fix    A, fix       B, fix
                                 (buffer)     (no buffer)  (buffer)     (no buffer)
================================ ============ ============ ============ ============
setup at SS after routing        +27.50       +13.93       +25.66       +17.19
hold at FF after routing         +8.29        +11.90       +8.95        +7.89
setup at SS at global route      -1.50        -39.91       -47.67       -0.28
gcells over the reserve          871, 832     1,261, 1,080 62, 55       1,282, 1,086
router and antenna violations    0, 0         0, 0         0, 0         0, 0
detailed route, wall             75 s         130 s        1,293 s      1,588 s
cells, cell area (um2)           78,509,      79,260,      79,592,      79,636,
                                 11,748.9     11,808.6     11,844.0     11,864.9
read nets, wire (mm)             204.9        205.5        232.0        221.0
read nets, wire below M4 (mm)    36.4         36.0         1.0          1.2
read net with most below M4      142.6 um     151.5 um     2.3 um       3.5 um
read nets over 20 um below M4    585          594          0            0
read nets' worst setup slack     +60.06       +71.55       +45.90       +44.65
nets of 60 um or more            3,418        3,446        3,413        3,517
their wire below M4 (mm)         39.5         41.6         46.8         56.0
================================ ============ ============ ============ ============

Without the fix the one buffer moved setup by 13.6 ps and the read nets'
worst slack by 11.5 ps. With it, setup moved by 8.5 ps and the read nets'
worst slack by 1.3 ps. The worst path of A, B and release 2.1 is the same
scheduler path, from m_code_q[12] to gen_context[6].next_context_q[10] or
[14], and C's is the egress port path from output_data_q[119] to
m_axis_tdata[119]. None of the four runs through a read net, so the 8.5 ps
are the tree stage's repair of the scheduler logic, which the buffer moves
too. The read nets lose 14 to 27 ps of their worst slack on M4 to M7, since
they are 7 to 13% longer there, but keep over 44 ps.

The figures of B on its read nets were::

   class    nets  length um    low um   longest  most low   worst ps
   read     2048   220970.2    1181.5     313.7       3.5      44.65
   long     3517   333614.1   56040.1     340.6     107.4      19.78
   share by layer: M1 0.0%, M2 5.7%, M3 4.6%, M4 17.5%, M5 20.2%, M6 33.9%, M7 18.1%
   pass  long nets: 2048 read nets, none with more than 20.0 um below M4 (most 3.5 um)

Release 2.1's trial on run 41's flow moved setup by 134 ps. On release
2.1's flow the same buffer moved it by 13.6 ps, so this pair did not show a
read net laid long enough to fail, and the fix is judged by the read nets'
wire and slack as much as by the design's setup.

5 Open
======

Detailed routing takes 22 to 27 minutes with the range, against 75 to
130 s without it. Most of it is a last phase on one thread (section 2), and the
recovery stage, which routes its changed nets again, was not run with the
range, so neither 11_recover nor 12_final of a fixed build exists.

The other nets of 60 um or more stay free and still carry 47 to 56 mm on
M2 and M3, up to 117 um for one net. The worst of them at setup lay at
+45.3 ps in A and +19.8 ps in B, the latter within 2.6 ps of B's worst
path. A net of that class can still be laid long and move setup, and
bounding it, by buffering or a range for a chosen part, is left open.

Global routing before repair ended with 62 gcells over the reserve in A and
with 1,282 in B, the router's early end of rounds (clock_tree_2_1.rst)
turning on the buffer as before. The fix adds 376 to 1,083 cells, mostly
repair at global routing, whose power was not measured against the goal's
margin of 0.51 mW at 833.3 ps. The sign-off command was not run on any
build of this record, and build A's routing stages ran from a scratch copy
of the scripts, not from make. The ECO route of release 2.2.1
(flow/eco_route.tcl) does not yet apply the range to the nets that it
routes again.

6 Run 49: the range on the layout with spares
=============================================

Run 49 built the layout of commit 31b8647, the spare cells of release 2.2
with the read nets on M4 to M7, from the netlist with ``make final``
(THREADS=4). Its stage logs gave the figures below (setup at SS and hold at
FF against the 1.2 GHz grade's constraints), beside the same flow without
the range at commit 6ed607f (specification section 13.1).

==================================== ============== ==============
Figure                               Spares alone   Spares, range
==================================== ============== ==============
setup at SS at global route          -23.9 ps       +7.1 ps
gcells over the reserve              606, 457       784, 592
setup at SS after detailed routing   +37.9 ps       +3.4 ps
hold at FF after detailed routing    +8.9 ps        +4.4 ps
setup at SS after recovery           +41.3 ps       +5.2 ps
hold at FF after recovery            +12.7 ps       +12.8 ps
recovery stage                       passed         failed
==================================== ============== ==============

The recovery stage took 3,341 s, most of it in the router's single-thread
phase on the ways off the SRAMs' pins for the read nets, and its check
failed (``FAIL  recovery: setup 5.19 ps under 35.00``), so 12_final was not
written. The two worst paths after detailed routing were the ingress port
path from s_axis_tvalid to u_ingress.data_q[778] (+3.4 ps, with three hold
buffers on the flop's D that the s_axis_tdata side of its AO32 needs) and
the read path from bank 3's rd_out[43] through the egress read port to
u_egress.output_data_q[43] (+5.0 ps, 273 ps from the read pin through the
first gate). The second runs through a read net on the range.

The range is therefore off in release 2.2's layout (long_net_range 0 in
flow/settings.tcl, and the routing stages print that it is off), and the
read nets route on any layer as in release 2.1. The aim of section 2 stays
open in signoff/pending (flow:sram_read_net_layers): the range holds the
read nets off M2 and M3 and cut the read nets' swing of worst slack from 11.5 to 1.3 ps between two builds
one buffer apart, but on the layout with spares it cost setup, and its
detailed routing time is over ten times that of the flow without it.


7 Runs 57 and 58: two more forms of the range on the layout with spares
=======================================================================

Runs 57 and 58 started from release 2.2's tree stage (9_cts.odb of run
50, which run 56 rebuilt byte for byte) and ran the global route, detailed
route and recovery stages from scratch copies of the layout scripts of
commit 008b4ef, with THREADS=4, outside make. Each changes one thing
against run 49:

* run 57 keeps the read nets on M3 to M7 in all three stages, so that
  only M2 is barred and the ways off the SRAMs' M4 pins and into the
  loads have a layer in each direction below M4;
* run 58 keeps the range in the global route alone, so that the read
  nets' guides lie on M4 to M7 but the detailed router is free. A first
  try that left out the range's call in the detailed route and recovery
  stages gave run 49's figures after detailed routing to the tenth of a
  picosecond (+3.36 ps setup, +4.37 ps hold), so the range is kept in the
  database; run 58 sets the read nets back to M2 to M7 before the detailed
  route instead.

``make long-nets NETS_STAGE=11_drt`` read each build's detailed route, and
release 2.2's (run 50) for comparison. Setup at SS and hold at FF are the
stage logs' against the 1.2 GHz grade's constraints.

==================================== ============ ============ ============ ============
Figure                               Run 50, no   Run 49,      Run 57,      Run 58,
                                     range        M4 to M7     M3 to M7     guides only
==================================== ============ ============ ============ ============
setup at SS at global route          -23.9 ps     +7.1 ps      -15.3 ps     +7.1 ps
gcells over the reserve              606, 457     784, 592     730, 574     784, 592
detailed route, wall                 139 s        1,879 s      1,855 s      142 s
setup at SS after detailed routing   +37.9 ps     +3.4 ps      +5.4 ps      +10.3 ps
hold at FF after detailed routing    +8.9 ps      +4.4 ps      +8.0 ps      +3.1 ps
setup at SS after recovery           +41.3 ps     +5.2 ps      +6.4 ps      +9.1 ps
read nets, wire below M4             39.7 mm      not read     19.9 mm      39.5 mm
read nets, wire on M2                19.4 mm      not read     0.5 mm       19.5 mm
read nets over 20 um below M4        609          not read     189          653
read net with most below M4          141.3 um     not read     60.1 um      126.0 um
read nets' worst setup slack         +65.5 ps     +5.0 ps      +11.9 ps     +28.5 ps
==================================== ============ ============ ============ ============

Run 49's detailed route figures are those of its stage log, its detailed
route time that of run 58's first try, which repeated it (run 50's is run
56's, on the same database), and its read nets were not read with ``make
long-nets``; its worst read path is the one of section 6. Run 58's guides did not hold the read nets: the detailed
router laid as much of them below M4 as without the range. Run 57 holds
them off M2 (1.9 um at most on one net, the ways into pins), but leaves
19.9 mm on M3, up to 60.1 um on one net, and it took as long to route as
run 49.

In runs 57 and 58, as in run 49, the worst paths after detailed routing
are the ingress port paths from s_axis_tvalid and s_axis_tdata to the
beat queue (u_ingress.data_q[769] to [803]), and in run 57 the read path
from bank 0 to u_egress.output_data_q[217] follows at +11.9 ps. In run 50
the same port paths keep +40.9 ps. Every form of the range raised the hold
misses at FF before the global route's repair (worst -45.7 ps and total
-9,358 ps in runs 49 and 58, -52.2 and -13,127 ps in run 57, against
-38.9 and -6,639 ps in run 50), and those ports' paths carry the hold buffers
that their AO32 input needs (section 6), so the port paths lose setup when
the read nets are held high. Why the read nets' range lengthens the hold
repair of the ingress ports was not established: the clock routes near
the band's left end, which share M4 to M7 with the read nets, were not
compared.

None of the three forms keeps the recovery stage's floor of 35 ps on the
layout with spares, so the range stays off in release 2.2 and the aim of
section 2 stays open in signoff/pending (flow:sram_read_net_layers) with
run 50's figures: setup +41.3 ps after recovery with 609 read nets over
20 um below M4. The recovery check (scripts/check_recovery.py, read on
each build's reports) failed both: ``FAIL  recovery: setup 6.39 ps under
35.00`` in run 57 and ``setup 9.13 ps under 35.00`` in run 58, with hold at
FF +12.9 and +12.2 ps. Run 57's recovery stage took 3,921 s; its first
start was stopped after ten minutes together with run 58's first try,
which ran in the same process group, and the stage was run again from
its detailed route. The sign-off command was not run on any build of this
section.
