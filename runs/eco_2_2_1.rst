..
   ============================================================================
   eco_2_2_1.rst
   Release 2.2.1 ECO: the counter clear bits on release 2.2's spares
   ============================================================================

=======================================
 Release 2.2.1 ECO, runs 52, 53 and 55
=======================================

Run 52 built the ECO of release 2.2.1 at commit aea8497 in the main
checkout (``make eco-layout eco-masks``, THREADS=4, on run 50's layout of
release 2.2, 12_final.odb sha256 c274ea7cbce9; eco_5_final.odb sha256
7111ade295c6) and signed off both ECO configurations on it with ``make
signoff-eco SIGNOFF_ARGS=--record`` at commit d33ac37, whose changes from
aea8497 are in comments alone. Runs 53 and 55 signed the same build off
again after two constraint changes (section 4). Run 51 below missed setup
by 260.5 ps and changed V4 and M5. Run 52 meets setup at both grades, once
the crossing into the clock gates is bounded, and changes the six masks
alone.

1 What changed against run 51
=============================

The write's own clear term reaches the counters through the ring node's
address decode, which is the latest path of the registers unit. Run 51
copied that term for each counter onto spares, five levels deep. Bits
[6:2] now act through the deferred clear alone (block specification,
section 14.1), so the late term stays on release 2.2's cells and only the
pending register's path carries the mask. The software view is unchanged,
and the patched benches pass as before (``make eco-sim``, 13 of 13;
``make eco-sim-extra``, 6 of 6).

The map was then changed step by step in trial builds in the main
checkout, each judged by the map's own estimate on placement wires and by
the final stage's timing at 833.3 ps. The table gives them in order.

============================================ ============ ============== =============
Step                                         Map estimate SS func, final  Masks beyond
                                                                          V1 to M4
============================================ ============ ============== =============
deferred clear alone, gates with unchanged   -136.4 ps    -90.4 ps       V4, M5
inputs keep their cells (d0e8d0e)
a routed-again net keeps its M5 and V4       n/a          n/a            M1 (one pad,
wiring as pins of the scratch route                                      0.0001 um2)
pin vias inside the M1 pins                  n/a          n/a            none
per-counter mask as one AOI21, no added      -120.2 ps    -73.9 ps       none
inverter on a released path, strong cells
for six sinks or more
critical cells choose spares first, AND2     -84.6 ps     -63.6 ps       none
split into NAND2 and INVx2 beyond 8 um,
clusters within 26 um
a register's new loads share one buffer      -0.6 ps      -4.4 ps        none
near it (run 52)
============================================ ============ ============== =============

Two other steps were taken back. Placing each cell between its sinks and
its inputs' drivers pulled the mask gates toward the ring node and gave
-205.0 ps on the estimate. Keeping the pending register's gates and adding
a correction for each counter after them took 41 spares and gave
-118.9 ps.

2 Map and route
===============

The map took 35 spares (30 logic, 5 buffers) of three clusters near the
registers unit, with 27 cells planned and three AND2 split into a NAND2
and an INVx2. The route closed in its third try, as in run 51. In the
first, pins had no access point under the kept wiring of five nets that
had lost them, and in the second the kept wiring of u_regs._1177_ touched
a new net. Each of those nets was routed again with its wiring on M5 and
above kept. The figures come from the make log and the stage reports in
build/eco/layout.

=============================== =========================================
Figure                          Run 52
=============================== =========================================
spares used                     35: 30 logic, 5 buffers
by cell                         AOI21 5 (two of them AOI22), NAND2 7, NOR2
                                3, INV 15, BUF 5
by cluster                      c13 12, c14 14, c19 9
pins moved                      131
nets routed                     50, 4 of them keeping M5 wiring (5 pieces)
router violations               0
new wiring                      992.3 um (M2 13.4, M3 544.0, M4 434.8)
untouched nets                  80,698, identical to release 2.2's
cells added, moved, removed     0, 0, 0
=============================== =========================================

``make eco-masks`` found six layers changed, as the aim is::

   layer M2          20/0    area       1.0351 um2  shapes      368
   layer V1          21/0    area       0.0787 um2  shapes      243
   layer V2          25/0    area       0.1464 um2  shapes      452
   layer M3          30/0    area      10.6527 um2  shapes      484
   layer V3          35/0    area       0.2674 um2  shapes      619
   layer M4          40/0    area      11.1129 um2  shapes      262
   pass  masks: 6 layers differ, all of them allowed (M2 V1 V2 M3 V3 M4)

3 Timing
========

The final stage timed the spliced layout at the 1.2 GHz grade's
constraints. The worst path runs from the pending register through the
shared buffer near it, the AOI21 and inverter of counter 1's mask, and the
NAND2 and INVx2 that replace the gate of release 2.2 in front of the
counter's 33 loads.

=============================== ============== ==============
Figure                          Release 2.2    Run 52
=============================== ============== ==============
setup, func, SS                 +41.3 ps       -4.4 ps
setup, shift, SS                +102.0 ps      +8.7 ps
hold, func, FF                  +12.7 ps       +12.7 ps
=============================== ============== ==============

The sign-off command's slack check, run on the same build at 833.3 ps
before the record (``signoff run signoff/rs_encoder_1200_eco.toml --only
slack``), gave setup +7.6 ps and hold +13.4 ps, and passed 36 of 36 items.
Its extraction and the final stage's differ, as in run 51, where the
sign-off read 25 ps better than the stage.

4 Sign-off and own checks
=========================

``make signoff-eco SIGNOFF_ARGS=--record`` ran both configurations in full
on run 52's build. The table gives their verdicts and figures.

=============================== ======================= =======================
Figure                          rs_encoder_eco          rs_encoder_1200_eco
=============================== ======================= =======================
verdict                         SIGNOFF FAIL: 28        SIGNOFF OPEN: 29
                                passed, slack failed,   passed, frozen open
                                frozen open
power                           83.163 mW               92.289 mW
setup                           -109.9 ps               +7.6 ps
hold                            +13.4 ps                +13.4 ps
cells added, removed, moved     0, 0, 0                 0, 0, 0
nets rerouted                   54                      54
=============================== ======================= =======================

Equivalence with the patched RTL (equiv and rtl), the benches, coverage,
mutants, the two faults of the change, gate-level simulation, routing,
LVS, DRC, power, IR drop and the goals passed in both.

The failure at 937.5 ps is a constraint gap that the change opens. The
mask puts the ring node's request data on the counters' clock gate
enables, and the grade's crossing bound covers only register endpoints
(``set_max_delay -from $ring_registers -to $core_registers``), so the
paths into the enables were timed on the clocks' edges. At 937.5 ps the
nearest core_clk edge after a ring_clk edge is 312.5 ps later, and ten
enables missed it, worst by 109.9 ps at
u_regs.gen_counter[0].u_clock_gate.u_icg/ENA. At 833.3 ps the edges
coincide and the full period applies. The request words are held from the
request toggle until the acknowledge, as for the register endpoints, so
constraints/eco_gate_crossing.sdc applies the same one-period bound and
no hold check to those enables, and both ECO configurations read it in
functional mode (commit 3295008). Read on run 52's layout with the 937.5 ps
constraints, it gives the worst such path 659.6 ps of slack.

Run 53 signed off the same build again at commit 3295008 with
``make signoff-eco SIGNOFF_ARGS=--record``, and its figures are those of
runs/signoff.csv for both ECO configurations.

=============================== ======================= =======================
Figure                          rs_encoder_eco          rs_encoder_1200_eco
=============================== ======================= =======================
verdict                         SIGNOFF FAIL: 28        SIGNOFF FAIL: 28
                                passed, exceptions      passed, exceptions
                                failed, frozen open     failed, frozen open
power                           83.163 mW               92.289 mW
setup                           +102.9 ps               +7.6 ps
hold                            +13.4 ps                +13.4 ps
exceptions, excepted endpoints  17, 1,336               17, 1,336
=============================== ======================= =======================

Slack passed at both grades. The exceptions check failed on the two new
lines alone, whose reason stood above the loop that gathers the pins and
not next to each line::

   fail reasons: 2 of 17 exceptions have no reason (a comment of three words
   or more right above or after it, or -comment): set_max_delay at
   constraints/eco_gate_crossing.sdc:21, set_false_path at
   constraints/eco_gate_crossing.sdc:23

Commit 9548edf puts a reason above each. Run 55 ran the exceptions check
alone on both ECO configurations at that commit (``signoff run
signoff/NAME.toml --only exceptions``), and it passed 3 of 3 items in each,
with the same 17 exceptions and 1,336 excepted endpoints. No full sign-off
ran at 9548edf, so the verdicts rest on run 53 with run 55 in place of its
exceptions check: every check passes in both configurations but frozen,
whose M1 item is open (section 5).

The own checks of the ECO layout passed 8 of 8 at both periods (the targets
of ``make eco-own-checks-grades``, run with the ECO's inputs on the
command line so that no stage was rebuilt during the sign-off). The scan
shift ran 3,598 cycles through the ECO's netlist on the 8 chains traced
from it, which equal release 2.2's chains, and the spare check found 35
spares taken by the ECO, each connected, and every other spare unused.

5 Open
======

The frozen check counts the M1 pad of each new pin via as an M1 change
(53 of them), although the M1 mask from the GDS comparison is unchanged.
Every connection to a cell pin of this kit needs such a via, so M1 held
cannot pass as the check reads it. The item stands in signoff/pending with
a 'tool:' reason, and ``make eco-masks`` stands in for it. Under
``--release`` nothing may stay open, and the release run of commit 008b4ef
(run 56, release_2_2.rst section 5) failed both ECO configurations on this
item alone, with every other check passed, the ECO rebuilt byte for byte
and the figures of run 53. The frozen check run again alone on run 52's
build with signoff 1.6d gave the same 53 changes. The margin on
setup at 833.3 ps is 7.6 ps at sign-off, thin against the 43.2 ps of
release 2.2, and rests on three clusters of spares near the registers unit.

.. image:: images/route_run52.png
   :alt: routed layout of run 52, the ECO

The picture is run 52's spliced layout as ``make eco-layout`` draws it
(build/eco/layout/final.png).

=========================================
 Release 2.2.1 ECO, run 51 (not closed)
=========================================

Release 2.2.1 adds CONTROL bits [6:2], each clearing one counter
(interface specification, sections 4.2 and 4.3), as a metal-only change on
release 2.2's routed database. The RTL change is eco/counter_clear_rtl.patch,
the benches' patches are eco/counter_clear_tb.patch and
eco/counter_clear_extra_tb.patch, and the steps are those of block
specification section 10.2.

1 Run
=====

Run 51 ran ``make eco-synth`` and then ``make eco-layout`` (THREADS=4) at
commit f513894 in the main checkout, on run 50's layout of release 2.2
(12_final.odb, sha256 c274ea7cbce9, the spares with the read nets' layer
range off), and then ``make eco-masks``. The figures below come from the
stage logs and reports in build/eco/layout.

2 Map
=====

The map stage found the counters' clear terms in the routed database and
split each per counter onto free spares of five clusters near the
registers unit (reports/eco_1_map_spares.rpt).

=============================== =========================================
Figure                          Run 51
=============================== =========================================
spares used                     53: 43 logic, 10 for slew and load
by cell                         NAND2x1 7, NOR2x1 8, INVx2 8, AND2x2 1,
                                OR2x2 2, AOI21x1 3, AOI22x1 3, OAI21x1 5,
                                OAI22x1 5, XOR2x2 2, XNOR2x2 2, BUFx2 3,
                                BUFx6f 4
by cluster                      c09, c13, c14, c18, c19
new nets                        53
nets gaining pins, losing pins  12, 12
sink pins moved                 144
cells added, moved, removed     0, 0, 0
=============================== =========================================

Of the ten cells used for slew and load, four are XOR2, XNOR2 or OR2 spares
with one input on the tie cell, since the five clusters within reach hold
only two buffers each.

3 Route and masks
=================

The held-wiring route closed in its third try. In the first, 15 pins had
no access point under the kept wiring of the six nets that had lost them
(net11155, net4752, net4896, u_regs._0335_, u_regs._1189_ and
u_regs._1190_), and in the second u_regs._2688_/A was walled in by
net11157, so those seven nets were routed whole. The third held 80,698
nets (1,155,647 wires and 1,077,562 vias as special wiring), routed 72
nets on M2 to M4 (53 new, 12 that gained pins, those 7) with 0 router and
0 antenna violations, and cut 5 nets that only lost pins back to their
kept pins (four tie nets and net997). The new wiring is 1,637 um (M2
196 um, M3 916 um, M4 526 um) with 375, 705 and 560 vias V1, V2 and V3.
The untouched check found 80,693 nets unchanged and no unlisted new net.

``make eco-masks`` compared release 2.2's GDS with the ECO's::

   layer M2  area 3.6948 um2  shapes 547
   layer V1  area 0.1053 um2  shapes 325
   layer V2  area 0.2660 um2  shapes 821
   layer M3  area 17.1421 um2 shapes 666
   layer V3  area 0.2804 um2  shapes 649
   layer M4  area 13.5481 um2 shapes 305
   layer V4  area 0.0063 um2  shapes 11
   layer M5  area 1.3130 um2  shapes 5
   FAIL  masks: 8 layers differ, 2 beyond the allowed: V4 M5

Eight masks differ against the aim of six. V4 and M5 change because four
nets with M5 wiring in release 2.2 were routed whole on M2 to M4: _5104_,
the select bit of counter 2, gained a pin, and net11157, net4896 and
u_regs._0335_ lost pins under their own kept wiring, which left those pins
no access point or walled them in, so the route's retries laid the three
nets again whole. Their four VIA45 cuts and the M5 pieces go. The nets cut
back (four tie nets and net997) kept their M5 and V4 shapes. M1 and every
base layer are unchanged: the new pin vias' M1 pads lie inside the cells'
pins.

4 Timing
========

The final stage timed the spliced layout at the 1.2 GHz grade's
constraints (setup at SS, hold at FF).

=============================== ============== ==============
Figure                          Release 2.2    Run 51
=============================== ============== ==============
setup, func, SS                 +41.3 ps       -260.5 ps
setup, shift, SS                +102.0 ps      -231.6 ps
hold, func, FF                  +12.7 ps       +12.7 ps
cells, cell area                79,110         79,110,
                                               11,784.5 um2
=============================== ============== ==============

The worst paths end at the counters' flops. One of them starts at the ring
node's request_address[5] (a crossing bounded by the 833.3 ps
set_max_delay), passes the address decode and then five spare levels
(XOR2 as a buffer, OAI21, OAI22, NOR2x1 driving 10 loads with a 224 ps
slew, a BUFx6f) before the counters' own clear logic, and misses by
231.6 ps (reports/eco_5_final_setup.rpt). The change splits five nets that
all counters share (up to 160 loads each) into a copy for each counter,
and the x1 and x2 spares near the registers unit drive those copies slowly.

In the ecoflow worktree, ``make stage-timing`` timed both grades on
extracted wires, for the layout with spares of 6ed607f
(TIMING_DIR=build/dev22 TIMING_STAGE=12_final) and for the ECO built on it
(TIMING_DIR=build/eco/layout TIMING_STAGE=eco_5_final), whose figures at
833.3 ps equal run 51's. The table gives the worst slack of each scene.

================ ============ ============ ============ ============
Scene            Start 937.5  ECO 937.5    Start 833.3  ECO 833.3
================ ============ ============ ============ ============
setup, SS func   +101.25 ps   -263.11 ps   +41.27 ps    -260.49 ps
setup, SS shift  +206.24 ps   -127.39 ps   +102.04 ps   -231.59 ps
setup, FF func   +274.89 ps   +34.16 ps    +213.12 ps   +213.12 ps
hold, SS         +33.10 ps    +33.10 ps    +33.10 ps    +33.10 ps
hold, FF         +12.72 ps    +12.74 ps    +12.72 ps    +12.74 ps
================ ============ ============ ============ ============

In that start, the worst of these paths, into
u_regs.gen_counter[2].high_q[12], had +128.2 ps from the reset register
and +171.1 ps from the request data at 833.3 ps (report_checks on the
start's 12_final.odb). The counters' area holds one cluster of 16 cells
(c14, 8.5 um from the cone's centre), and the change needs 43 gates, so
most of it sits 16 to 33 um away. Buffering the latest paths with the
remaining spares made them later in a trial, since each free buffer lay
farther off, so the map stage only reports its estimate (-181.0 ps at SS on
placement wires).

5 Trial on release 2.1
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


6 Sign-off
==========

Both ECO configurations ran with ``signoff run signoff/NAME.toml --only
logic,timing --out build/signoff/eco_1200`` (and eco_937 for
rs_encoder_eco.toml) in the ecoflow worktree, on an ECO built by the same
make targets from the layout with spares of 6ed607f (specification 13.1),
whose map, route, mask and stage timing figures equal run 51's to the
last digit. That start's DEF was linked as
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

V4 and M5 are the misses of section 3. The M1 failure is the bottom pad of
each new pin via (VIA12). The check counts those as M1 wiring, although
they lie inside the cells' M1 pins and the M1 mask does not change (section
3). Every ECO that connects a pin on this kit adds such pads, so the M1
entry of [frozen] layers cannot pass as the check reads it.

A further run of the routing, antenna and placement checks at 833.3 ps
(``--only routing,antenna,placement --out build/signoff/eco_routing``)
passed routing (6 of 6 items) and placement (4 of 4) on the spliced
layout, and antenna had nothing to judge, since the kit has no antenna
rules.

At 937.5 ps the worst path ends at the clock gate enable of counter 4
(u_regs.gen_counter[4].u_clock_gate.u_icg/ENA) from request_data[1], and
setup at TT also misses there (-58.1 ps, 8 endpoints).


7 Open
======

The ECO is not closed: setup misses at SS at both grades (and at TT at
937.5 ps), two masks beyond the six differ, and both ECO configurations
fail frozen and slack (section 6). Power, the own checks and the views of
release 2.2.1 were not run. Ways to close it, none tried yet: a map that applies each counter's mask at the counter's
clock gate enable and its clear inputs after the shared gates, rather than
copying the shared gates, so that the late address decode passes fewer
spare levels; cut-back of lost pins that keeps M5 and V4 shapes and only
trims M2 to M4; and, in the base layers, more and stronger buffers in the
clusters around the registers unit.

.. image:: images/route_run51.png
   :alt: routed layout of run 51, the ECO

The picture is run 51's spliced layout as ``make eco-layout`` draws it
(build/eco/layout/final.png).
