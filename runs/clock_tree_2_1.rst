..
   ============================================================================
   clock_tree_2_1.rst
   core_clk tree, hold buffers and overflow for release 2.1
   ============================================================================

=================================================
 core_clk tree, hold buffers and overflow, 2.1
=================================================

1 Starting layout
=================

Release 2.0's layout (run 31) was rebuilt byte for byte from commit 4756738,
and its stage databases served as the base. Every trial below started from
its placement (8_resize, identical in each trial) and ran the clock tree and
global route stages with one change. The figures of the base are listed
below, from its stage logs and from ``make hold-buffers`` on its 9_cts and
10_grt DEFs.

================================ ==========================================
Figure                           Release 2.0 (run 31, rebuilt)
================================ ==========================================
core_clk buffers, levels         247, path depth 5 to 7 (ring_clk 16)
clock cells locked               580, with 281 copies of clock gates
hold buffers, tree and GRT       3,646 and 399, 4,045 in all
gcells over the reserve          2,197 after the first route, 1,364 after
                                 the repair route
core_clk skew after routing      58.8 ps at SS (197.4 to 256.3),
                                 40.1 ps at FF (128.6 to 168.7)
setup at SS, hold at FF, routed  +35.75 ps, +8.64 ps
================================ ==========================================

2 Causes
========

2.1 Overflow
------------

The trial that separates the lock (``lock_after``) locked the clock cells
after hold repair instead of before, on the same netlist and placement. It
ended with 1,663 and 1,096 gcells over the reserve, so the lock is not the
cause. The stage of run 30, with no lock and no sizing of the SRAM clock
drivers, gave 24 and 41 on the same placement. Its database differs from
``lock_after`` only in the placement status of the clock cells and the size
of the eight SRAM clock drivers. Setting those drivers back to the tree's
BUFx24 in the ``lock_after`` database brought its first route to 24 gcells,
and unlocking its cells changed nothing.

The router's log shows why eight cells matter. Every route but one ended
its rounds against congestion after 23 to 30 of its 50, with no gcell edge
short of physical tracks, and accepted what was left over the reserve. Only
the route of trial ``none`` went on through all 50 rounds, after a drop at
round 23, and ended near zero. What ends the rounds early was not found,
but it turned on changes as small as the eight drivers, and the count left
is large whenever demand in the band is high. The maps of the base
(images/congestion_run31.png) and of run 41 (images/congestion_run41_first.png
and congestion_run41.png) put the listed gcells in the band between the bank
rows, at x = 75 to 125 um, nearly all horizontal on M2 and M4. After run
35's first route, 366 of the band's 566 lie within 1.5 um of an M5 strap, a
strip that covers 28% of the band's width, because the straps' via stacks
from the M2 rails close horizontal tracks there. After the repair route the
hold buffers added at global routing put more over banks 1, 2, 5 and 6.

2.2 Hold buffers
----------------

``make hold-buffers`` counts each stage's new hold buffers by the endpoints
that they feed and the register that launches into them. Of the base's
4,045, 3,022 sat on SRAM inputs, 672 on shift paths and 351 on register
data paths.

The SRAM inputs need 50 ps of hold, but the tree stage read them far worse
than they are. Its placement estimate prices the SRAM clock nets at signal
values, about 20 ps late, and the data wires into the pin channels short.
Timed on release 2.0's routed netlist, the write data inputs had 36 ps
less hold slack on the placement estimate than on extraction, on average,
and 1.7 ps more on the global route estimate. A write data pin of bank 3 read
+46.8 ps on the estimate and +86.9 ps extracted, with one hold buffer that
it did not need.

On shift paths the chain order was the cause. The chains were stitched by
location before the tree, so neighbours in a chain often hang from leaves
whose branches part three or four levels up. Of the 648 buffers on such
paths, 531 had launch and capture parting three or more levels up.

2.3 Tree levels
---------------

The tree stage report of the base gives path depths of 5 to 7. Of its 247
core_clk buffers, 230 were leaves, many of them driving 10 to 30 sinks, and
8 drove one cell each (CTS-0016). In trial t1 the latest register's clock
passed the root, three trunk buffers, a buffer that drove a copied gate
alone, the gate and a leaf buffer, each stage 18 to 51 ps.

3 Fixes
=======

Hold into the SRAMs is repaired at global routing alone. The tree stage
sets its SRAM input pins false for hold during its repair and takes the
exception back after it. Trial ``sram_grt`` took the hold buffers from 4,045
to 1,767 and the overflow from 2,197 and 1,364 to 933 and 847, and setup at
global routing from -27.4 to +29.2 ps.

The tree stage stitches the scan chains again once the tree is built. In
each strip the flops of one leaf clock net follow one another, ordered by
the x of their leaf's centroid, and the list goes to 9_cts_scan_chains.txt,
which the own checks read. The port buffer of each scan_out stays, or the
electrical check fails (scan_out[7] did in an earlier build). Repair buffers
no longer count as a level in the search for synchronizer first stages, so
that every stage finds the same 208 (88 at the scan stage and 87 at
placement before), with the placement unchanged. Trial ``scan_leaf`` took
the shift-path hold buffers from 682 to 130, and the scan hops from 25.6 to
22.3 mm.

The core_clk tree is built from BUFx12, BUFx16f and BUFx24 with leaf
clusters up to 50 um across (``clock_cluster_diameter``). This gave depths
of 5 to 6, 207 core_clk buffers and 523 clock cells locked.

The first global route goes without timing. It left fewer gcells over the
reserve in every trial: 8 against 2,197 on the base, 737 against 933 in
``sram_grt``, and 658 against 733 on the final tree.

4 Trials
========

The trials of the tree stage are listed below with the figures of its log
(CTS-0018, CTS-0102, CTS-0901, CTS-0928): core_clk buffers, path depth,
latency range, the spread of the registers by the timer, and the clock
cells locked. Each ran on the base's placement with the SRAM and scan
fixes in place.

========= ============================================= ======= ===== ============= ====== ======
Trial     Change                                        Buffers Depth Latency (ps)  Spread Locked
========= ============================================= ======= ===== ============= ====== ======
scan_leaf release 2.0 tree (BUFx4 to BUFx16f)           247     5-7   213.9-225.1   45.7   580
t1        BUFx8 to BUFx24                               196     6-7   216.5-232.0   51.8   527
t2        t1, 100 um between tree cells                 197     7-8   232.9-249.2   54.6   532
t3        BUFx12 to BUFx24                              236     5-6   212.3-227.7   52.0   510
t6        t3, -max_skew 20                              236     5-6   212.3-227.7   52.0   510
t8        t3, leaf clusters up to 50 um (kept)          207     5-6   215.2-226.8   46.3   523
t9        t3, leaf clusters up to 80 um                 258     5-6   217.9-227.2   46.5   515
========= ============================================= ======= ===== ============= ====== ======

The trials taken to global routing are listed below, with the hold
buffers of the tree stage and of global routing, the gcells over the
reserve after the first route and after the repair route, and the flow's
setup at SS and hold at FF at global routing in ps.

============ ======================================= =========== ============ ======= ======
Trial        Change                                  Hold        Overflow     Setup   Hold
                                                     buffers                  SS      FF
============ ======================================= =========== ============ ======= ======
base         none                                    3,646 + 399 2,197, 1,364 -27.43  +10.74
lock_after   clock cells locked after hold repair    4,147 + 506 1,663, 1,096 -14.91  +10.59
none         no lock, SRAM drivers at tree size      4,147 + 725 24, 41       -177.93 +10.56
sram_grt     SRAM hold at global routing             627 + 1,140 933, 847     +29.23  +10.85
scan_leaf    sram_grt, chains by leaf                219 + 1,237 958, 943     +6.30   +8.30
t8           scan_leaf, tree of t8                   238 + 884   743, 790     +0.12   +7.66
============ ======================================= =========== ============ ======= ======

Trial ``none`` ended near zero but lost 178 ps of setup at global routing.
On the base database, the first route without timing gave 8 gcells.

5 Results after routing
=======================

Run 41 is the flow of commit 1d90bfa from the floorplan to the merged GDS,
with ``make THREADS=4 final``. Its placement is the base's, byte for byte.
The figures are listed below against the base. Skew is counted as the
own check counts it, over every register and SRAM clock pin with the
derates (``make check-clock-tree``), and setup and hold are the flow's own
after detailed routing with the 1.2 GHz grade's constraints.

================================ ======================== ========================
Figure                           Release 2.0 (run 31)     Run 41
================================ ======================== ========================
core_clk buffers, path depth     247, 5 to 7              207, 5 to 6
ring_clk buffers, path depth     16, 4                    5, 3
clock gate copies                281                      275
clock cells locked               580                      523
hold buffers, tree and GRT       3,646 + 399 = 4,045      255 + 1,872 = 2,127
  on SRAM inputs                 3,022                    1,535
  on shift paths                 672                      190
  on register data paths         351                      402
gcells over the reserve          2,197, 1,364             658, 585
core_clk skew at SS              58.8 ps (197.4 to 256.3) 62.8 ps (199.9 to 262.7)
core_clk skew at FF              40.1 ps (128.6 to 168.7) 43.3 ps (134.2 to 177.5)
setup at SS, hold at FF          +35.75 ps, +8.64 ps      +31.65 ps, +12.11 ps
router and antenna violations    0, 0                     0, 0
cells, cell area                 78,078, 11,769.5 um2     76,123, 11,548.4 um2
scan hops                        25.6 mm                  22.4 mm
================================ ======================== ========================

Lines of the reports follow.

.. code-block:: text

   9_cts.log
   [INFO CTS-0018]     Created 207 clock buffers.
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0901]  Latency 215.2 - 226.8 ps, skew 11.6 ps, largest slew at a register 119.3 ps, wire 14414 um
   clock tree cells locked: 523
   scan hops: 22.4 mm

   10_grt.log
   global route: 658 gcells over the reserve
   global route: 585 gcells over the reserve

   11_drt_clocks.rpt, core_clk at slow
     199.9         network latency gen_bank[3].u_bank.u_sram/clk
             262.7 network latency u_ingress.data_q[16]$_DFFE_PP_/CLK
              62.8 skew

   make check-clock-tree
   pass  clock tree: skew core_clk 62.8 ps at 11_drt SS (bound 93.8), ring_clk 22.2 ps at 11_drt SS (bound 1000.0)

   make hold-buffers
   SRAM inputs                                     0     1535     1535
   all                                           255     1872     2127
   pass  hold buffers: 2127 placed in 9 classes

The sign-off command's slack, electrical and clocks groups ran on run 41's
final DEF with each grade's configuration (``signoff run
signoff/rs_encoder_1200.toml --only slack,electrical,clocks --out
build/signoff/check_1200``, and the same with signoff/rs_encoder.toml into
build/signoff/check). Their figures are listed below against release 2.0's
sign-off (run 32), setup and hold in ps.

========================= ================ ================ ================ ================
Group or figure           2.0, 937.5 ps    Run 41, 937.5 ps 2.0, 833.3 ps    Run 41, 833.3 ps
========================= ================ ================ ================ ================
slack                     pass             pass, 36 of 36   pass             pass, 36 of 36
electrical                pass             pass, 13 of 13   pass             pass, 13 of 13
clocks                    pass             pass, 16 of 16   pass             pass, 16 of 16
setup, worst              +124.1           +112.1           +51.6            +52.1
hold, worst               +7.2             +12.4            +7.2             +12.4
========================= ================ ================ ================ ================

.. code-block:: text

   signoff/rs_encoder.toml
   PASS  electrical   13 of 13 items passed, 275 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 1267 s
   figures: period_ns=0.9375 setup_slack_ns=0.11214 hold_slack_ns=0.012353

   signoff/rs_encoder_1200.toml
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  clocks       16 of 16 items passed, 1258 s
   figures: period_ns=0.8333 setup_slack_ns=0.052074 hold_slack_ns=0.012353

An earlier build of this branch, before the scan_out port buffer was kept,
failed the electrical group::

   FAIL  electrical   12 of 13 items passed, 245 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

6 Open
======

Neither aim is met. Global routing ends with 585 gcells over the reserve,
all with free tracks and routed with no violation. The router still ends
its rounds early, and most of the gcells in the band lie along its M5
straps. The core_clk skew at SS after routing is 62.8 ps against the aim of
41.7 ps, 4.0 ps more than release 2.0's. Bank 3's SRAM is the earliest
sink (199.9 ps). The insertion delay stayed at about 250 ps, and the late
spread of the lane and ungated groups grew to 21.6 and 22.4 ps
(``make clock-groups``).

The first global route without timing moved the SRAM hold repair too: 1,535
buffers at global routing in run 41 against 644 in trial t8, routed by
slack. The flow's setup after detailed routing moved by 134 ps between two
runs that differed in one buffer on scan_out[7] (+31.3 and -102.3 ps, both
routed by slack), through one SRAM read net that the detailed router laid
94 um on M2 and M3. Run 41 met both grades with 52.1 ps of setup at
833.3 ps, but that margin rests on the detailed router's choices.

Power was not measured, so the clock network's share of the goal is not
known. Of the sign-off command only the slack, electrical and clocks groups
ran, and DRC, LVS, the equivalence of the routed netlist (whose chains
changed) and the own scan shift check were not run on run 41.
