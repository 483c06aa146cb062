..
   ============================================================================
   eco_2_2_1.rst
   Release 2.2.1 ECO on the spare cells of release 2.2
   ============================================================================

=====================
 Release 2.2.1 ECO
=====================

Release 2.2.1 lets a CONTROL write clear one counter alone (bits [6:2]) and
is made in metal and via masks on release 2.2's routed layout, whose base
layers hold 812 spare cells. No cell is added, moved, resized or removed.
The change is derived from the routed database, mapped onto spares, routed
on M2 to M4 among the held wiring of every other net, and spliced back
(block specification, section 10.2).


1 Start
=======

``make final THREADS=4`` at 5cefafe, the merge of main at 31b8647 with its
spare stage and the SRAM read nets on M4 to M7, stopped at the recovery
stage's own check::

   setup wns 3.36 to 5.19 ps at slow, least of all scenes 5.19 ps (floor 35.00)
   hold wns 4.37 to 12.75 ps at fast, least of all scenes 12.75 ps (floor 8.60)
   FAIL  recovery: setup 5.19 ps under 35.00

That layout has no final stage, so the ECO ran on the layout with spares
built at 6ed607f, the one whose figures specification section 13.1 gives
(setup +41.27 ps and hold +12.72 ps after recovery at 833.3 ps). Its
12_final.odb, final.def, final.gds and spare list were the ECO's start,
given to make as BUILD=build/dev with ``-o`` on the start's files::

   make eco-layout eco-masks BUILD=build/dev THREADS=4 -o build/dev/layout/12_final.odb ...

The figures below come from that run, with the ECO's scripts and
settings as committed in 66514bd and unchanged since, unless named
otherwise. The route must be run again on release 2.2's own layout once
that passes its recovery check.


2 Trial on release 2.1
======================

The held-wiring route was first tried on release 2.1's routed layout (the
main checkout's build of d48f4f0), where the inputs of three gates
(u_regs._2375_, _2378_ and _2381_) were swapped pair by pair by a
throw-away script, touching six nets. The held DEF, with every other net
as special wiring, streamed through flow/merge_gds.py to a GDS in which
scripts/mask_compare.py found no layer differing from the DEF's own. The
route took 15 s with 0 violations and 15.62 um of new wire, and the
spliced layout differed from release 2.1 in V1, M2, V2, M3, V3 and M4
alone. The first version of the comparison also listed M1, for the pads
of the new pin vias, until it compared each difference with everything
drawn around it, the cells' pins included.


3 Map
=====

The map stage found the cone of the pending register and of bit 1 of the
ring node's request data: 330 gates, of which 11 reach more than one
counter or also the pending register. Each kept its cell for one group,
and the other groups got their own version. The reset term reached the
copies through a net with wiring up to M7, and no equivalent net stays on
M4 or below, so u_regs._2559_ (NOR2) gives it instead, its other input on
cluster c14's tie-low net. 144 pins moved.

The change took 43 logic spares and 10 buffers for slew and load in five
clusters. Only c14 lies within 10 um of the counters (8.5 um from the
cone's centre); c19, c13, c09 and c18 lie 16.1, 24.8, 30.6 and 32.6 um
away. The table below gives the spares by the function they serve.

======== ======== =======================================================
Function Spares   Cells used
======== ======== =======================================================
NAND2    13       NAND2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1
NOR2     13       NOR2x1, AOI21x1, AOI22x1
INV      15       INVx2, XNOR2x2, and NOR2x1 or NAND2x1 as inverters
AND2     1        AND2x2
OR2      1        OR2x2
BUF      10       BUFx6f, BUFx2, XOR2x2, OR2x2
======== ======== =======================================================

By cluster: c14 15, c19 15, c13 13, c09 6 and c18 4. A spare lies a median
11.2 um and at most 28.6 um from the mean of its sinks
(reports/eco_1_map_spares.rpt).


4 Route and splice
==================

72 nets were routed: the 53 new ones, 12 that gained pins and 7 that lost
pins and could not keep their wiring. 5 more nets that lost pins (four tie
nets and net997) kept their wiring cut back to their kept pins. The route
closed in the third try:

* In the first, 15 pins had no access point, each under the kept wiring of
  the net that had lost it (net11155, net4752, net4896, u_regs._0335_,
  u_regs._1189_ and u_regs._1190_). Those nets were routed whole.
* In the second, u_regs._2688_/A was walled in by net11157 (15
  violations), which was routed whole too.
* The third ended with 0 router and 0 antenna violations.

The new wiring, from reports/eco_3_splice.rpt, is given below.

======== ============ ========
Layer    Wire (um)    Vias
======== ============ ========
M2       196.10       V1 375
M3       915.62       V2 705
M4       525.64       V3 560
all      1637.35
======== ============ ========

The untouched-net check compared the final DEF with release 2.2's::

   nets in the start 80717, touched 77, untouched 80693
   untouched nets that differ 0, unlisted new nets 0
   pass  untouched: 80693 nets and every other section as they were


5 Masks
=======

``make eco-masks`` compared the two GDS files::

   layer M2          20/0    area       3.6948 um2  shapes      547
   layer V1          21/0    area       0.1053 um2  shapes      325
   layer V2          25/0    area       0.2660 um2  shapes      821
   layer M3          30/0    area      17.1421 um2  shapes      666
   layer V3          35/0    area       0.2804 um2  shapes      649
   layer M4          40/0    area      13.5481 um2  shapes      305
   layer V4          45/0    area       0.0063 um2  shapes       11
   layer M5          50/0    area       1.3130 um2  shapes        5
   FAIL  masks: 8 layers differ, 2 beyond the allowed: V4 M5

M1 and every base layer are unchanged: the new pin vias' M1 pads lie
inside the cells' pins. V4 and M5 differ because four nets with M5 wiring
were routed whole on M2 to M4: _5104_, the select bit of counter 2, gained
a pin, and net11157, net4896 and u_regs._0335_ lost pins under their own
kept wiring. V5 to V9 and M6 to M9 are unchanged. V4 and M5 stay misses of
the six-mask aim.


6 Timing
========

``make stage-timing`` timed the start's 12_final.odb and the ECO's
eco_5_final.odb on extracted wires against each grade's constraints
(TIMING_DIR=build/dev22 TIMING_STAGE=12_final, and TIMING_DIR=build/eco/layout
TIMING_STAGE=eco_5_final). The table gives the worst slack of each scene.

================ ============ ============ ============ ============
Scene            Start 937.5  ECO 937.5    Start 833.3  ECO 833.3
================ ============ ============ ============ ============
setup, SS func   +101.25 ps   -263.11 ps   +41.27 ps    -260.49 ps
setup, SS shift  +206.24 ps   -127.39 ps   +102.04 ps   -231.59 ps
setup, FF func   +274.89 ps   +34.16 ps    +213.12 ps   +213.12 ps
hold, SS         +33.10 ps    +33.10 ps    +33.10 ps    +33.10 ps
hold, FF         +12.72 ps    +12.74 ps    +12.72 ps    +12.74 ps
================ ============ ============ ============ ============

The late paths run from the ring node's request registers, through the
decode of the CONTROL write and three to five spares, into the counters'
clear logic. In the start, the worst of them, into
u_regs.gen_counter[2].high_q[12], had +128.2 ps from the reset register
and +171.1 ps from the request data at 833.3 ps (report_checks on the
start's 12_final.odb). The worst ECO path passes spares of c09, 30 um from the
counters, where a NOR2x1 drives 10 loads with a 224 ps slew. The counters'
area holds one cluster of 16 cells, and the change needs 43 gates, so most
of it sits 16 to 33 um away on x1 cells. Buffering the latest paths with
the remaining spares made them later in a trial, since each free buffer
lay farther off, so the map stage only reports its estimate (-181.0 ps at
SS on placement wires).


7 Sign-off
==========

Both ECO configurations ran with ``signoff run signoff/NAME.toml --only
logic,timing --out build/signoff/eco_1200`` (and eco_937 for
rs_encoder_eco.toml), on the start's DEF linked as
build/rs_encoder/layout/final.def. Each passed 12 checks, equiv and rtl
among them, so the rewired netlist is proved equal to the patched RTL's,
and failed frozen and slack. The table gives the figures.

============================ =================== ===================
Figure                       rs_encoder_eco      rs_encoder_1200_eco
============================ =================== ===================
cells added, removed         0, 0                0, 0
cells resized, moved         0, 0                0, 0
nets rerouted                77                  77
worst setup                  -249.3 ps           -235.5 ps
worst hold                   +13.4 ps            +13.4 ps
setup endpoints missing      33 (func SS)        109 (func SS)
============================ =================== ===================

The frozen check failed on three layers::

   fail layer/M1: 76 changes: _5103_ (VIA12 new at 231.201 56.007), ...
   fail layer/V4: 4 changes: _5104_ (VIA45 gone from 255.516 1.308), net11157 ..., net4896 ..., u_regs._0335_ ...
   fail layer/M5: 4 changes: (the same four vias)

V4 and M5 are the misses of section 5. The M1 failure is the bottom pad of
each new pin via (VIA12). The check counts those as M1 wiring, although
they lie inside the cells' M1 pins and the M1 mask does not change (section
5). Every ECO that connects a pin on this kit adds such pads, so the M1
entry of [frozen] layers cannot pass as the check reads it.

A further run of the routing, antenna and placement checks at 833.3 ps
(``--only routing,antenna,placement --out build/signoff/eco_routing``)
passed routing (6 of 6 items) and placement (4 of 4) on the spliced
layout, and antenna had nothing to judge, since the kit has no antenna
rules.

At 937.5 ps the worst path ends at the clock gate enable of counter 4
(u_regs.gen_counter[4].u_clock_gate.u_icg/ENA) from request_data[1], and
setup at TT also misses there (-58.1 ps, 8 endpoints).


8 What was not run or not met
=============================

* Release 2.2's layout of main did not reach its final stage, so the ECO
  ran on the spares branch's layout at 6ed607f.
* Setup fails at SS at both grades (and at TT at 937.5 ps), so neither
  ECO configuration is signed off. The masks V4 and M5 differ, and the
  frozen check fails on M1 by the pads of the new pin vias.
* The lock and function groups, the macros, grid, power and IR checks, the
  decks and the project group of the sign-off were not run on the ECO, nor
  the goals check of its [frozen] figures (the logic group gave them).
* Power, IR drop, DRC, LVS and gate-level simulation of the ECO were not
  run.
