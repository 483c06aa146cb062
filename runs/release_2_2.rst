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
