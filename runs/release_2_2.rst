..
   ============================================================================
   release_2_2.rst
   Release 2.2's layout with spare cells, signed off at both grades
   ============================================================================

==========================================
 Release 2.2's layout, run 50 (--record)
==========================================

Run 50 built release 2.2's layout at commit b00606d in the main checkout
(``make final``, THREADS=4: the spare cells of specification section 13.1,
the read nets' layer range off, run 49) and ran ``make signoff
SIGNOFF_ARGS=--record``: the sign-off command in full with both
configurations side by side, then the own checks at both periods. The
routed database, 12_final.odb of sha256 c274ea7cbce9, is byte for byte
that of the spare branch's build at 6ed607f, whose figures specification
section 13.1 gives.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS rs_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rs_encoder_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own-checks: 8 passed, 0 failed      (937.5 ps)
   own-checks: 8 passed, 0 failed      (833.3 ps)

The record check is not applicable in a --record run, which renewed
runs/signoff.csv for both configurations. The faults check caught 11 of 11
faults in each configuration, and the mutants, gatesim, drc and lvs checks
passed.

2 Figures against release 2.1
=============================

Release 2.1's figures are those of run 43 (README of release 2.1).

================================== ============== ============== ============== ==============
Figure                             2.1, 937.5 ps  2.2, 937.5 ps  2.1, 833.3 ps  2.2, 833.3 ps
================================== ============== ============== ============== ==============
power at TT, workload              83.34 mW       83.16 mW       92.49 mW       92.29 mW
setup                              +126.6 ps      +102.6 ps      +50.0 ps       +43.2 ps
hold                               +12.3 ps       +13.4 ps       +12.3 ps       +13.4 ps
static IR drop, VDD and VSS        1.38, 1.36%    1.74, 1.71%    1.51, 1.51%    1.92, 1.89%
core_clk skew at SS (own check)    66.6 ps        68.0 ps        66.6 ps        68.0 ps
global route over the reserve      832 gcells     457 gcells     832 gcells     457 gcells
SLVT share                         4.2%           4.2%           4.2%           4.2%
utilization, floorplan and routed  51.7, 62.3%    51.7, 62.7%    51.7, 62.3%    51.7, 62.7%
cell area (sign-off)               11,694.8 um2   11,785 um2     11,694.8 um2   11,785 um2
spare cells, area                  none           812, 100.3 um2 none           812, 100.3 um2
================================== ============== ============== ============== ==============

The power goals (84.0 and 93.0 mW) are met with 0.84 and 0.71 mW to
spare. The worst setup path of both grades is the ingress port path from
s_axis_tvalid to the beat queue. The drop is highest at the core_clk leaf
buffer clkbuf_leaf_22 at (127.4, 92.6) um in both grades; why it rose from
release 2.1's was not examined. The views were not built from this
layout.

3 Power by part
===============

In run 54, the sign-off command's power and ir checks ran over the stripes
of the workload run on run 50's layout (``signoff run
signoff/rs_encoder_stripes.toml --only power,ir`` and the same for
rs_encoder_1200_stripes.toml, into build/signoff/stripes/), and ``make
power-breakdown`` split run 50's whole-run power by cell class. The power
over the stripes was 94.57 mW at 937.5 ps and 106.30 mW at 833.3 ps
(release 2.1, run 44: 94.75 and 106.51 mW). The whole run at 833.3 ps is
listed by class below, in mW, with release 2.1's from run 43
(power_2_1.rst).

================ ======= ======= ============================================
Class            2.1     2.2     Note
================ ======= ======= ============================================
SRAM (typical)   13.509  13.502  none
logic            9.844   9.903   the placement and repair of the new layout
gated flop       9.538   9.502
ungated flop     2.328   2.349
repair buffer    6.025   5.789   6,640 cells
clock buffer     3.590   3.280   490 cells
clock gate       1.840   1.902   402 cells
hold buffer      0.819   1.061   3,723 cells
spare            none    0.000   812 cells, inputs tied, no switching
================ ======= ======= ============================================

The spares switch nothing in the workload, and their leakage does not show
at the three decimals of the breakdown.

.. image:: images/route_run50.png
   :alt: routed layout of run 50

The picture is the routed layout of run 50 as ``make final`` draws it
(build/rs_encoder/layout/final.png).

5 Release run of releases 2.2 and 2.2.1 (run 56)
================================================

Run 56 is the release run of commit 008b4ef. A clean clone of that commit,
with the locked limits beside it and no build folder, ran ``make signoff
SIGNOFF_ARGS=--release THREADS=4`` and then ``make views THREADS=4``. The
sign-off took 2 hours 23 minutes and the views 6 minutes. Release 2.2's
routed database came out byte for byte as in run 50 (12_final.odb, sha256
c274ea7cbce9), and the ECO's final database byte for byte as in run 52
(eco_5_final.odb, sha256 7111ade295c6). The mask comparison gave the same
six layers as run 52::

   pass  masks: 6 layers differ, all of them allowed (M2 V1 V2 M3 V3 M4)

The verdicts, from the last line of each configuration's log:

.. code-block:: text

   SIGNOFF PASS rs_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rs_encoder_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL rs_encoder_eco (not signed off): 30 passed; failed: frozen;
                not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL rs_encoder_1200_eco (not signed off): 30 passed; failed: frozen;
                not applicable: antenna, rebuilt, levels
   own-checks: 8 passed, 0 failed      (release 2.2, 937.5 ps)
   own-checks: 8 passed, 0 failed      (release 2.2, 833.3 ps)
   own-checks: 8 passed, 0 failed      (release 2.2.1, 937.5 ps)
   own-checks: 8 passed, 0 failed      (release 2.2.1, 833.3 ps)
   views-check: 10 passed, 0 failed    (release 2.2.1)

Both ECO configurations fail on one item, which is on the pending list as
an item of the sign-off command. Under --release an open item fails:

.. code-block:: text

   FAIL  frozen       17 of 18 items passed
           fail layer/M1: 53 changes: _5102_ (VIA12 new at 252.099 77.805), _5103_ (VIA12 new
           at 233.001 55.737), ... and 48 more [open: tool: ...]

Each of the 53 is the M1 pad of a new via onto a spare's M1 pin, inside
that pin. The M1 layers of the two GDS files, compared as merged shapes by
``make eco-masks`` in the same run, do not differ. Before the run, the
frozen check was run again alone on run 52's build (``signoff run
signoff/rs_encoder_eco.toml --only frozen``, signoff 1.6d) and gave the same
53 changes. Release 2.2.1 is therefore not signed off.

The record check passed 16 of 16 items in each configuration, so every
recorded figure equals runs/signoff.csv (runs 50 and 53). The faults
check caught 11 of 11 faults in each base configuration and 2 of 2 in
each ECO configuration, and the goals check passed 8 of 8 in each.

=================================== ========== ========== ========== ==========
Figure (run 56)                     2.2,       2.2,       2.2.1,     2.2.1,
                                    937.5 ps   833.3 ps   937.5 ps   833.3 ps
=================================== ========== ========== ========== ==========
power at TT, workload               83.162 mW  92.288 mW  83.163 mW  92.289 mW
setup, worst of SS and FF           +102.6 ps  +43.2 ps   +102.9 ps  +7.6 ps
setup in shift mode at SS           +221.2 ps  +117.0 ps  +142.8 ps  +38.6 ps
hold, worst of SS and FF            +13.4 ps   +13.4 ps   +13.4 ps   +13.4 ps
static IR drop, VDD and VSS         1.74,      1.92,      1.74,      1.92,
                                    1.71%      1.89%      1.71%      1.89%
clock power                         4.519 mW   5.030 mW   4.520 mW   5.031 mW
sequential cells                    10.771 mW  11.851 mW  10.771 mW  11.851 mW
combinational cells                 15.444 mW  16.905 mW  15.444 mW  16.905 mW
SRAMs, Liberty and limits           52.428 mW  58.502 mW  52.428 mW  58.502 mW
mutants, all and control            28 of 30,  28 of 30,  28 of 30,  28 of 30,
                                    19 of 20   19 of 20   19 of 20   19 of 20
exceptions, excepted endpoints      15, 1,316  15, 1,316  17, 1,336  17, 1,336
cells added, removed, moved         none       none       0, 0, 0    0, 0, 0
nets rerouted                       none       none       54         54
=================================== ========== ========== ========== ==========

At a release the sign-off command does not count the extra bench in the
mutants check, so the figures are those of the locked bench alone, with
survivors 8, 26 and 94 (all three clock gates). The extra bench's gating
test catches all three in runs without --release (mutants_and_faults.rst).

The own checks of run 56 gave, for both layouts and both periods: scan
shift through 8 chains in 3,598 cycles (for the ECO, the chains traced
through its netlist), SLVT 4.2%, utilization 51.7% at the floorplan and
62.7% on the layout, core_clk skew 68.0 ps at SS (bound 93.8 and 83.3 ps),
bank read to write 5 to 6 cycles, 6,656 of 6,656 slice registers in place,
and 812 spares in 44 clusters with every control register within 14.5 um
of one (35 taken by the ECO map on release 2.2.1).

The views of release 2.2.1 (GDS, LEF, netlist, SPEF, each grade's SS and
FF Liberty and SDC) were built from the ECO's final database and all ten
read-backs passed. In another clean clone, of commit 5b93689 (release
2.1) with the same lock beside it, ``signoff lock`` gave LOCK PASS: 0 of 3
locked files missing or changed and no pending row off the locked list.
