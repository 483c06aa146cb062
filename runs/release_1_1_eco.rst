..
   ============================================================================
   release_1_1_eco.rst
   Release 1.1 ECO on the routed layout of release 1.0
   ============================================================================

=================
 Release 1.1 ECO
=================

Release 1.1 makes SKEW readable (block specification, section 10). It was
made as an ECO on the routed database of release 1.0, with rtl/, tb/ and the
layout scripts left as released. Run 23 covers the trials of the ECO stages
in the working tree, run 24 the recorded sign-off of both configurations on
commits 80b8bb9 and a82a193 and run 25 the release run from a clean clone.

1 Change and method
===================

The patched RTL synthesizes to 65,592 cells against 64,586 for release 1.0,
so the patch is 1,006 cells in synthesis, and the goal for cells_added is
2,012 at most. Synthesis restructures the whole netlist after the change.
A structural comparison of every register's cone between the two netlists
found 10,538 of 16,868 endpoints changed, in every unit, so the changed
registers are named instead (u_regs.response_data and response_status, the
only loads of the read value), and the equivalence checks fail if one is
left out.

The ECO stage copies the cones of those 34 registers from the patched
netlist, takes the register outputs from the database, sweeps the gates
that then drive nothing, places the new cells at the mean of the pins they
connect to with every released cell locked, repairs with every released
cell and every untouched net held, and routes the touched nets.

2 Trials (run 23)
=================

Three faults were found and mended before the recorded run.

* The first repair moved 126 released cells. The layout tool's repair moves
  cells along late paths and places a crowded region again, whatever the
  locks of the detailed placer. The stage's own check stopped on it
  (``126 released cells moved``). Repair now runs with the released cells
  locked and held with set_dont_touch, and with the tool's options against
  cell moves, placing again and rebuilt logic (tools/eco.mk). No released
  cell moved or changed size afterwards.
* The first full sign-off of the ECO configuration failed frozen placement
  on the 153 cells that the sweep removed, which the [frozen] table did not
  yet list. They now stand in signoff/rs_encoder_eco.removed.toml, written
  from the sweep report.
* The same run failed equiv on three registers:

  .. code-block:: text

     FAIL  equiv        5 of 6 items passed, 512 s
             fail registers: 3 of 12322 registers' next states differ from the
             synthesised netlist: u_regs.response_data[0], u_regs.response_data[11],
             u_regs.response_status[1]

  The cone copy had taken inner nets from the database wherever one had
  the name, driver and cone of a net of the patched netlist. The layout's
  repair rebuilds logic within the freedom of the released design, so a
  net of the same name and driver need not keep its function in a new
  context. The cones are now copied whole, 725 cells against the trial's
  688, and equiv passed, 6 of 6.

A trial that passed the patched sources to the equivalence target
resynthesized release 1.0 from them in build/rs_encoder. The target now
proves a copy of the ECO netlist in the ECO's own build folder, and release
1.0 was rebuilt. Its final DEF came out byte for byte as before.

3 Recorded run (run 24)
=======================

Run 24 ran ``make signoff SIGNOFF_ARGS=--record`` in the working tree. The
release 1.0 part ran on commit 80b8bb9, and the ECO part read the Makefile
of commit a82a193, which had left the equivalence checker's proof out of
the target. No input of either layout changed between them. Release 1.0's
layout, rebuilt before the run after the faulty trial above, gave SIGNOFF
PASS with 29 checks and the figures of runs/signoff.csv unchanged. The ECO
configuration gave the verdict below, and its figures were recorded under
rs_encoder-eco.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  crossings    8 of 8 items passed, 177 s
   PASS  frozen       7 of 7 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  rtl          6 of 6 items passed, 698 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        36 of 36 items passed, 719 s
   PASS  corners      11 of 11 items passed, 719 s
   PASS  macros       7 of 7 items passed, 760 s
   PASS  power        4 of 4 items passed, 992 s
   PASS  bench        16 of 16 items passed, 994 s
   PASS  coverage     3 of 3 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  exceptions   3 of 3 items passed, 2123 s
   PASS  clocks       16 of 16 items passed, 2124 s
   PASS  constrained  19 of 19 items passed, 2124 s
   PASS  sdc          23 of 23 items passed, 2125 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  mutants      2 of 2 items passed, 2745 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 113 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rs_encoder-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed 7 of 7 on both layouts. On the ECO's layout: scan
shift through 8 chains (3,532 cycles), reset X on the patched RTL and the
ECO netlist, SLVT 9.6%, utilization 61.7% routed, core_clk skew 65.4 ps at
SS after the ECO's route, bank latency 5 to 6 cycles and 6,656 slice
registers in place.

The ECO's own figures were cells_added 769 (725 copied and 44 added by
repair, goal 2,012 at most), cells_removed 154, cells_resized 0,
cells_moved 0 (goal 0) and nets_rerouted 2,409. Before repair the read
path from the ring node's request address missed its crossing bound by
537.7 ps on global-route estimates, since the copied cells keep the sizes of
synthesis and each word select drives 32 bits. Repair buffered 29 nets,
added 15 more buffers and resized new cells only, and the detailed route
left 0 violations and 0 antenna violations. The flow's own extraction after
the route gave +7.5 ps of setup at SS and +12.7 ps of hold at FF over the
whole design.

4 Before and after
==================

The figures of both layouts from run 24 are given below. Worst paths by
class stand in worst_paths.rst (release 1.0, run 21, the same layout) and
worst_paths_eco.rst (the ECO's layout, run 24).

============================== ================ ================
Figure                         Release 1.0      Release 1.1 ECO
============================== ================ ================
setup slack, func SS           +17.9 ps         +17.3 ps
setup slack, shift SS          +311.2 ps        +127.3 ps
hold slack, FF                 +12.3 ps         +12.8 ps
clock skew, sign-off           24.7 ps          24.7 ps
port skew                      15.1 ps          14.9 ps
IR drop VDD, VSS               1.559%, 1.504%   1.559%, 1.504%
power at TT, workload          87.18 mW         87.19 mW
standard cell area             11,507.4 um2     11,584.9 um2
placed cells                   76,974           77,589
wire length                    1,094.5 mm       1,115.2 mm
synthesized cells              64,578           65,584
mutants, all and control       29/30, 20/20     29/30, 20/20
own checks                     7 of 7           7 of 7
SLVT share                     9.4%             9.6%
utilization, routed            61.3%            61.7%
core_clk skew at SS, flow      65.4 ps          65.4 ps
============================== ================ ================

The worst setup path in shift mode is now the read of SKEW, from the ring
node's request address through the new word multiplexer to the response
register, under the crossing's bound of 0.9375 ns. It holds 127.3 ps of
that bound at SS. The ten worst setup paths of the func mode are the
scheduler's issue paths of release 1.0. Those from u_ingress.active_q lost
5.0 ps (bank_read_address[38] from +22.3 to +17.3 ps) and now lead, while
those from u_scheduler.oldest_q[2] moved by 0.3 ps. The output net of
active_q, _5201_, is one of the nets whose wires the router changed
(section 5).

5 Wires that the router changed
===============================

``python3 scripts/eco_wires.py`` compared the routed DEF of release 1.0
with the ECO's and sorted the nets:

.. code-block:: text

   nets before 79349, after 79964
   added                       769
   removed                     154
   pins changed                1208
   same pins, wires changed    278
     touched by the ECO stage  0
     changed by the router     278
       crossing an edited net's box 278, clock nets 0

Beyond the nets that the ECO added or whose pins it changed, the router
changed the wires of 278 nets that keep their pins, 14 of them branches of
the scan enable tree. Each of them crosses the bounding box of an edited
net, and none is a clock net. The detailed router repairs violations in
windows, and a window around a new wire may rip up and route again any net
that runs through it, so the nets that shared tracks with the new wires
moved with them. The DEF compare does not show whether a net moved for a
violation or for a better path. No released cell moved, and the frozen
check found the clock trees unchanged.

6 Release run (run 25)
======================

Run 25 is the release run of rs_encoder 1.1. A clean clone of commit
35650c9, with build/ empty, ran
``make signoff SIGNOFF_ARGS=--release``: synthesis and layout of release
1.0 to the merged GDS, the sign-off command in full on it with the release
bars, the own checks, then the ECO, the sign-off command in full with the
ECO's configuration and the release bars, and the own checks on the ECO's
layout. make exited 0. Release 1.0's final DEF came out byte for byte as
in runs 15, 21, 22 and 24, and the ECO's final DEF as in run 24, with the
same database (sha256 0c4d06cd8007). Release 1.0 gave
``SIGNOFF PASS rs_encoder: 30 passed``, with record 16 of 16, and the ECO
configuration the verdict below, whose record check found every figure of
runs/signoff.csv again.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  macros       7 of 7 items passed, 174 s
   PASS  crossings    8 of 8 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 689 s
   PASS  coverage     3 of 3 items passed, 690 s
   PASS  electrical   13 of 13 items passed, 778 s
   PASS  parasitics   3 of 3 items passed, 780 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  corners      11 of 11 items passed, 784 s
   PASS  bench        16 of 16 items passed, 1136 s
   PASS  power        4 of 4 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  exceptions   3 of 3 items passed, 1698 s
   PASS  constrained  19 of 19 items passed, 1698 s
   PASS  clocks       16 of 16 items passed, 1698 s
   PASS  sdc          23 of 23 items passed, 1699 s
   PASS  routing      6 of 6 items passed, 1840 s
   PASS  gatesim      24 of 24 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2817 s
   PASS  mutants      2 of 2 items passed, 2852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 117 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rs_encoder-eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed 7 of 7 on both layouts, with the figures of run 24.
``make eco-views`` on the same clone then built the views of release 1.1
from the ECO's database and read each back, 6 passed and 0 failed. They
equal the views built in run 23 from the same database, byte for byte, so
the comparison with release 1.0 in the integration notes (section 10)
holds for them.

7 Not checked, or open
======================

* The equivalence checker of the team's tools gave no verdict on the
  routed ECO netlist, nor on release 1.0's routed netlist (tools README,
  section 4). The ECO netlist rests on the sign-off command's equiv check
  against the patched RTL's netlist and its rtl check against the patched
  RTL, both passed.
* The changed registers are named in the Makefile (ECO_REGISTERS), not
  found by a comparison, since synthesis restructured 10,538 endpoints'
  cones. A register left out would fail equiv and rtl.
* The bench allows twelve runs, so the ECO configuration runs both_resets
  only from its random start state. ``make eco-sim`` runs all thirteen.
* A register access reaches the core only through the ring, so the read
  "in the first cycle after a reset ends" is a read in the first ring slot
  after the reset (the 3rd ring_clk edge, interface specification 5.1),
  which reaches the core some core_clk cycles later. The test releases the
  resets half a ring_clk cycle from an edge, so the case of a release in
  the synchronizer's setup window is not run. A write cut by a reset and
  then read back is not tested.
* A SKEW word that has not been written since power-up reads as an
  undefined value, so the bench's ring check lets unknown data bits pass
  in that response only, by its own record of the words written.
* The global route overflow (195 gcells) and the core_clk skew aim stay
  open from release 1.0. The ECO routes globally only the nets it touched.

