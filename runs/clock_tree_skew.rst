..
   ============================================================================
   clock_tree_skew.rst
   Causes of the core_clk skew and the rebuilt tree
   ============================================================================

=========================
 core_clk tree and skew
=========================

Run 14 routed with a core_clk skew of 91.7 ps at SS and 55.6 ps at FF,
against a bound of 93.8 ps, although the tree was built with a skew limit of
30 ps. Run 15 measured the tree by sink group with ``make clock-groups``,
tried eight changes of the clock tree stage in scratch copies of the layout
scripts on commit 3ed6b86, and took the best one through detailed routing
(commit ddbc37c). The skew fell to 65.4 ps at SS and 43.4 ps at FF after
detailed routing, and to 81.4 and 61.2 ps after global routing. Half of the
bound (46.9 ps) was reached at FF after detailed routing only.

Cause
=====

The skew was not between the groups of sinks. After detailed routing their
mean arrivals lay within 27 ps of each other, and every group spread by 55
to 80 ps on its own. Three causes were found.

* The 5% derates take the early arrival 5% early and the late one 5% late,
  so a tree of 300 ps insertion delay shows 30 ps of skew on the derates
  alone. The insertion delay was large because the root buffer, fixed in
  the middle of the band at (85, 82) um, was 222 um from the farthest
  register in the lower arm. Every branch went through it, and registers
  near it were padded with detours of up to six levels.
* The butterfly stage gates and the bank write-register gates each clock
  registers across the whole band (158 to 184 um wide), and each drove one
  net to its leaf buffers up to 90 um on either side. The global route
  estimate nearly doubled the delay of those nets (14 ps after the tree,
  51 ps at global routing, 25 ps after detailed routing), and with it the
  slew into the leaf buffers.
* Wire delay along the tree is priced 40% higher at global routing than
  after detailed routing (92 against 65 ps on the mean path of run 14), so
  any difference in wire between two paths grows there. This is why the
  global route skew was the worst, 122.4 ps at SS.

The bank SRAMs were the latest sinks after the tree and among the earliest
after detailed routing, because their clock pins lie at the far end of the
pin channels, 50 um or more from any row. The estimate after the tree prices
that last wire at 40 ps, and it extracted at 20 ps.

Report lines of the tree stage of run 14 show the limit spent on the reserve
for routing, and the gates ahead of their registers:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 39 ps are kept back for what cells, legalizing and
   routing may add to a tree with skew on purpose (they mostly add less), which takes up the
   limit of 30 ps. A limit of about 48 ps leaves room.
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 110.7 ps before its last register.

Trials
======

Each trial ran the clock tree and global route stages. The skew of core_clk
at SS and FF and the setup slack after global routing are listed below in
ps. Trials 4 to 7 add up, and trial 7 is the change that was kept.

== ====================================================== ======= ======= ======= ======= ========
#  Change of the clock tree stage                         Tree SS Tree FF GRT SS  GRT FF  GRT WNS
== ====================================================== ======= ======= ======= ======= ========
0  none (run 14)                                          86.0    66.2    122.4   85.6    -19.5
1  -max_skew 47                                           80.2    69.2    127.1   100.1   -36.1
2  tree built without timing (-no_timing)                 78.0    60.2    137.0   95.2    -61.3
3  root at the centre of the sinks, by Manhattan distance 84.4    64.4    138.1   110.6   -16.6
4  gates copied by the tree builder                       64.7    59.5    116.5   89.5    -83.8
5  gates copied by script, 64 registers each              91.4    70.4    120.0   89.9    -215.3
6  trial 4 with SLVT clock buffers                        68.9    53.4    92.6    65.3    -169.0
7  trial 6 with the tree built from the port              64.8    53.2    81.4    61.2    -50.2
8  trial 6 with sink nets priced at M5 during the tree    94.6    67.5    96.2    71.7    -30.1
== ====================================================== ======= ======= ======= ======= ========

A tree built without timing had two more levels and 65 ps more insertion
delay. The root at the centre of the sinks shortened the longest way by a
fifth, but a second long wire from the port to it took most of that back.
Gates copied by script were balanced worse by the builder (30 ps of tree
skew by its own count, against 9 ps with its own copies in trial 4).
Pricing the nets at the sinks as M5 did not move the builder's view of the
SRAMs, which only got one more level. The setup slack at global routing
varied by up to 140 ps between trials that changed little (6 and 8). In
trials 5 to 8 the worst path ran from u_unit_1.forward_e1_q to the product
registers of the lanes, through nets that the global route detours. No trial
was routed in detail, so only trial 7's setup after detailed routing is
known.

Fix
===

The clock tree stage now builds the core_clk tree from its port, with SLVT
buffers, and passes the tree builder's option to copy clock gates, so that
each copy sits by a local group of its registers (271 copies of the 36
gates). The copies drive their registers directly, so a gated path has the
same depth as an ungated one. Insertion delay after detailed routing fell
from 309 to 245 ps at SS, and the tree has five levels in place of six.

Results
=======

Run 15 is the flow of commit ddbc37c from floorplan to detailed routing.
The placement up to 8_resize was the same as that of run 14, byte for byte.
The arrivals at the clock pins of each group of sinks, from
``make clock-groups``, are listed below in ps. The minimum is the earliest
early arrival, the mean and maximum are of late arrivals, and the spread is
their difference, as the bound counts it. The shift mode gave the same
figures as func in every stage.

========================= ====== ============== ============== ============== ==============
Group                     Sinks  SS run 14      SS run 15      FF run 14      FF run 15
                                 mean / spread  mean / spread  mean / spread  mean / spread
========================= ====== ============== ============== ============== ==============
bank SRAMs                8      304.2 / 79.8   232.1 / 45.8   192.8 / 46.4   155.2 / 27.2
butterfly stage gates     5152   310.5 / 74.4   245.1 / 59.8   194.0 / 47.5   160.4 / 43.2
write-register gates      2096   320.4 / 73.4   245.9 / 56.2   197.7 / 53.4   161.4 / 40.9
scheduler context gates   1088   293.6 / 55.9   239.3 / 43.0   186.3 / 34.7   156.5 / 28.5
ungated registers         3880   304.0 / 70.8   245.1 / 58.7   191.1 / 40.5   161.3 / 38.3
core_clk, all             12224  308.6 / 91.7   244.7 / 65.4   193.0 / 55.6   160.5 / 43.4
ring_clk                  98     134.8 / 24.1   98.3 / 14.7    82.7 / 15.2    59.2 / 11.8
========================= ====== ============== ============== ============== ==============

The mean of all core_clk sinks is weighted by group. The skew of core_clk at
each stage is listed below in ps, with the earliest and latest arrival.

========= ====== ========================== ==========================
Stage     Corner Run 14                     Run 15
========= ====== ========================== ==========================
9_cts     SS     245.7 to 331.7, 86.0       195.4 to 260.2, 64.8
9_cts     FF     150.8 to 216.9, 66.2       127.0 to 180.1, 53.2
10_grt    SS     281.3 to 403.7, 122.4      227.2 to 308.5, 81.4
10_grt    FF     183.3 to 268.9, 85.6       155.2 to 216.4, 61.2
11_drt    SS     242.6 to 334.4, 91.7       194.9 to 260.3, 65.4
11_drt    FF     156.2 to 211.8, 55.6       128.4 to 171.8, 43.4
========= ====== ========================== ==========================

The global route figures of run 14 come from its saved database timed again
by the clock report, which gave 122.4 ps where the stage's own report gave
119.8 ps. The flow's slack after detailed routing is listed below.

.. code-block:: text

   run 14  slow  setup wns  12.89   hold wns  27.34    fast  hold wns   8.46
   run 15  slow  setup wns  10.65   hold wns  33.94    fast  hold wns  12.71

Run 15 has 0 router and 0 antenna violations, 76,974 cells (79,057 in
run 14, with fewer hold buffers) and 9.4% SLVT. ``make check-clock-tree``
passed with core_clk at 65.4 ps (bound 93.8).

The sign-off command's timing groups then ran on the final DEF of run 15
(``make layout-12_final``, then ``signoff run signoff/rs_encoder.toml --only
clocks,slack --out build/signoff/clock -j 4``). Setup fell by 2.1 ps and
hold rose by 4.5 ps against run 14's sign-off.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 1004 s
   figures: period_ns=0.9375 setup_slack_ns=0.01785 hold_slack_ns=0.012254
   SIGNOFF PARTIAL rs_encoder (not signed off): 2 passed; not run: ...

Open
====

The skew at SS is 65.4 ps after detailed routing and 81.4 ps after global
routing, above half the bound. About 24 ps of the 65.4 are the derates on
245 ps of insertion delay, and the rest is spread within each group (about
25 ps of late arrival in the butterfly, write-register and ungated groups)
and the bank SRAMs, which arrive 12 ps before the mean. The global route
estimate of clock wires is the weakest part, and no change tried here made
it agree with extraction. Setup at global routing is -50.2 ps, against
-19.5 ps in run 14, and closed to +10.65 ps after detailed routing. The gate
copies are new cells after the equivalence check of the placed netlist.
Only the slack and clocks groups of the sign-off command were run, so the
copies are not yet proven by its equivalence, rtl and gate simulation
checks, and the GDS, DRC and LVS of run 15 were not made.
