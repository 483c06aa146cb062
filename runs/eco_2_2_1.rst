..
   ============================================================================
   eco_2_2_1.rst
   Release 2.2.1 ECO: the counter clear bits on release 2.2's spares
   ============================================================================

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

The held-wiring route held 80,699 nets (1,155,734 wires and 1,077,630 vias
as special wiring), routed 72 nets on M2 to M4 with 0 router and 0 antenna
violations after its retries, and cut 6 nets that only lost pins back to
their kept pins. The new wiring is 1,637 um (M2 196 um, M3 916 um, M4
526 um) with 375, 705 and 560 vias V1, V2 and V3. The untouched check found
80,693 nets unchanged and no unlisted new net.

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

Eight masks differ against the aim of six. V4 and M5 change where the
wiring of nets that lost pins was cut back: those nets had M5 segments and
their V4 cuts in release 2.2, and cutting a branch removes them.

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

5 Open
======

The ECO is not closed: setup misses by 260.5 ps at SS, two masks beyond
the six differ, and neither ECO configuration has been signed off. Power,
the own checks and the views of release 2.2.1 were not run. Ways to close
it, none tried yet: a map that applies each counter's mask at the counter's
clock gate enable and its clear inputs after the shared gates, rather than
copying the shared gates, so that the late address decode passes fewer
spare levels; cut-back of lost pins that keeps M5 and V4 shapes and only
trims M2 to M4; and, in the base layers, more and stronger buffers in the
clusters around the registers unit.

.. image:: images/route_run51.png
   :alt: routed layout of run 51, the ECO

The picture is run 51's spliced layout as ``make eco-layout`` draws it
(build/eco/layout/final.png).
