..
   ============================================================================
   clock_tree_2_0.rst
   core_clk tree of release 2.0, causes of skew and fixes
   ============================================================================

===========================
 core_clk tree, release 2.0
===========================

1 Starting layout
=================

The layout of commit 1a5992c, built against the 833.3 ps constraints, routed
with a core_clk skew of 81.8 ps at SS and 51.3 ps at FF. The own bound is
83.3 ps (10% of the period) and the aim is half of it, 41.7 ps. Skew is
counted as the bound counts it, from the earliest early arrival to the latest
late arrival over every register and SRAM clock pin, derates included. The
layout was copied to ``build/rs_encoder/base/layout`` and its clock group
reports were written again there, since those beside it came from an earlier
layout and gave run 15's 65.4 ps.

The arrivals after routing at SS are listed below by sink group, in ps.

============ ===== ===== ===== =====
Group        Sinks Min   Mean  Max
============ ===== ===== ===== =====
banks        8     197.2 245.2 279.0
lane_stages  5152  211.3 255.5 263.8
write_regs   2096  215.4 258.2 268.3
contexts     1088  207.6 245.0 248.5
ungated      4023  206.8 248.9 261.3
============ ===== ===== ===== =====

Both ends of the skew were SRAMs, bank 7 early and bank 5 late. The
registers alone spread over 61.5 ps.

2 Causes
========

2.1 Bank gates pushed aside
---------------------------

The tree builder places each bank gate and its buffer at the mouth of the
SRAM's pin channel, next to the clock pin's wire. The hold repair of the
tree stage then adds some 4,000 buffers, most of them on the SRAM inputs at
the same channel mouths, and legalizing them moved 36 clock cells by more
than 1 um, bank gates 0, 2, 3 and 4 by 8 to 11 um. Timed on the same
estimate, the tree alone had the SRAMs within the registers' range (45.9 ps
in all), and after the hold repair they reached 282.7 ps, 25 ps past the
latest register.

2.2 SRAM clock nets priced twice too slow
-----------------------------------------

The net from each bank gate's buffer to its SRAM clock pin is some 50 um
long and carries the pin's 25 fF. The estimate of the tree stage prices it
with the signal values of the platform (32 ohm/um), at 28 to 47 ps, and the
tree is balanced on that. The router lays 99% of these nets on M6 and M7
(12 ohm/um), and extraction gives 13 to 24 ps, so the SRAMs come out some
20 ps early after routing. The global route estimate prices them at 14 to
27 ps, close to extraction. Note that ``set_wire_rc -clock`` does not change
the estimate of the layout tool at all: a tree built with it set to M6 and
M7 in place of M5 gave the same database byte for byte. Only the signal
values move the sink nets, and the trunks are priced by their layers.

2.3 Derates and spread among the registers
------------------------------------------

At one register the early arrival lies about 14% below the late one, for
instance 208.2 ps against 242.0 ps at ``u_egress.output_data_q[184]``, from
the 5% derates and the faster early slews. On 240 ps of insertion delay that
alone is some 33 ps of the skew. The rest is the spread of late arrivals,
about 10 ps after the tree and 27 ps after routing, which grows on the wide
branches below the write crossbar and unit gates. Taken leaf by leaf, the
extracted arrival differs from that of the tree stage by 5.9 ps (standard
deviation), spread over the trunk levels 2 to 6 without one level leading.

3 Fixes
=======

The clock tree stage makes every cell that drives a clock net LOCKED right
after the tree is built (commit 64b2ce4), so that the hold buffers are
legalized around it. The 651 clock cells of the final run stand at the same
place and size from the tree stage to the routed database.

Once the repairs of the tree stage are done, each buffer that drives a macro
clock pin is sized again (commit 8dcaff6). The sink nets are priced with the
M6 and M7 values (``macro_clock_layers``), every cell of
``macro_clock_cells`` is tried, and the one that brings the SRAM nearest to
the mean register arrival is kept. The hold repair of the stage has then
seen the SRAMs where the tree balanced them, which is near where they land
after routing. BUFx4 would come within 5 ps of the mean, but as drivers of
these eight nets BUFx4 and BUFx4f took the first global route from 25 to
1,860 to 2,170 gcells over the reserve (BUFx12, BUFx6f and BUFx5 gave 44 to
48). They are not offered, and BUFx5 is picked for every bank, 5 to 13 ps
short of the mean. Which property of the small cells upsets the global
router was not found.

4 Trials
========

Each trial ran the flow from the floorplan to global routing on commit
1a5992c with the change named. The core_clk skew at the tree stage and at
global routing and the flow's setup WNS at global routing are listed below
in ps, with the gcells over the router's reserve after the repair route.

===== ================================================== ====== ====== ====== ====== ======= ========
Trial Change of the clock tree stage                     Tree   Tree   GRT    GRT    GRT     Overflow
                                                         SS     FF     SS     FF     WNS
===== ================================================== ====== ====== ====== ====== ======= ========
base  none, ``build/rs_encoder/base/layout``             71.8   59.4   112.3  75.7   -114.4  63
t1    clock cells FIRM after the tree                    45.8   41.6   79.6   51.8   -63.7   23
t3    tree built with signal values of M6 and M7         64.9   59.9   87.5   75.2   -150.5  88
t4    t1, LOCKED, SRAM drivers sized with BUFx4 offered  61.2   47.4   69.2   48.7   -52.7   1130
t5    t4 without BUFx4 and BUFx4f (kept)                 52.8   43.4   66.1   46.6   -33.9   45
===== ================================================== ====== ====== ====== ====== ======= ========

Trial t2 set the clock wire estimate to M6 and M7 and changed nothing (see
2.2). Trial t3 fixed the SRAM nets' price at its source, but the signal
values also reach the tree builder's view of the data paths. It made 234
gate copies in place of 126, with five levels where the others have six,
and that tree came out 35 ps later and 8 ps wider at global routing. At the
tree stage the SRAMs of t4 and t5 read up to 15 ps late, since that
estimate still prices their nets with the signal values. t1 locked the cells
as FIRM, and t4 on as LOCKED, which keeps the check of the slice registers
to those registers. The two gave the same tree stage, line for line. The
build folders are ``build/rs_encoder/t1`` to ``t5``.

The placed timing by class of each global route database
(``make placed-classes TIMING_CLOCKS=propagated``) is listed below, setup at
SS and hold at FF in ps.

===== ============ ============ ========
Trial Setup 833.3  Setup 937.5  Hold
===== ============ ============ ========
base  -51.4        +49.7        +3.7
t1    -44.0        +57.0        +11.1
t3    -48.9        +52.2        +9.9
t4    -44.8        +56.3        +11.1
t5    -28.8        +72.2        +11.1
===== ============ ============ ========

The least hold slack of the SRAM write and address class rose from +3.7 ps
to +18.8 ps in t5, since the SRAM clocks no longer come late.

5 Results after routing
=======================

Trial t5 was taken through detailed routing once with ``make final`` on
commit 8dcaff6, in ``build/rs_encoder/layout``. The figures after routing
are listed below against the starting layout, skew and slack in ps. Setup is
the flow's worst slack at SS and hold that at SS and FF, on extracted wires.

========================== ========================== ==========================
Figure                     1a5992c, base/layout       8dcaff6, layout
========================== ========================== ==========================
core_clk skew, SS          81.8 (197.2 to 279.0)      62.2 (201.9 to 264.1)
core_clk skew, FF          51.3 (132.1 to 183.5)      42.3 (130.7 to 173.0)
registers alone, SS        61.5                       58.4
setup WNS / TNS, SS        -61.47 / -3,763.5          -36.42 / -1,487.6
hold WNS, SS / FF          +28.49 / +11.38            +28.26 / +11.19
gcells over the reserve    63                         45
router / antenna faults    0 / 0                      0 / 0
cells, design area         82,224, 24,568 um2         80,838, 24,475 um2
========================== ========================== ==========================

The arrivals after routing at SS are listed below by sink group, in ps.

============ ===== ===== ===== =====
Group        Sinks Min   Mean  Max
============ ===== ===== ===== =====
banks        8     201.9 237.4 243.4
lane_stages  5152  207.6 251.1 258.6
write_regs   2096  211.4 254.8 264.1
contexts     1088  206.8 244.2 247.9
ungated      4023  205.7 246.4 256.6
============ ===== ===== ===== =====

``make check-clock-tree`` on the three stages of the final run passed, its
worst figure being 66.1 ps at global routing. The slack group of the sign-off
command (``signoff run signoff/rs_encoder_1200.toml --only slack``) gave
setup -28.3 ps at SS, with 61 of 27,184 endpoints short by 988 ps in all,
and hold +11.0 ps. Lines of the reports follow.

.. code-block:: text

   11_drt_clocks.rpt, core_clk at slow
     201.9         network latency gen_bank[7].u_bank.u_sram/clk
             264.1 network latency u_write_xbar.write_data_q[469]$_DFF_P_/CLK
              62.2 skew

   9_cts.log
   clock tree cells locked: 651
   macro clock gen_bank[5].u_bank.u_sram/clk: BUFx5_ASAP7_75t_SL, 235.5 ps to 239.3 ps against 251.1 ps
   macro clock gen_bank[4].u_bank.u_sram/clk: BUFx5_ASAP7_75t_SL, 237.1 ps to 245.9 ps against 251.1 ps

   11_drt_setup.rpt, worst core_clk path
   Startpoint: u_scheduler.oldest_q[0]$_DFFE_PP_
   Endpoint: u_scheduler.bank_read_address[43]$_DFF_P_
                         245.7  245.7   clock network delay (propagated)
                         209.0 1042.3   clock network delay (propagated)
                          15.9 1033.2   clock reconvergence pessimism
                               -36.4   slack (VIOLATED)

   signoff, slack group at 833.3 ps
   FAIL  slack        35 of 36 items passed, 431 s
           fail setup/func/SS: -0.028289 ns (at least 0), u_scheduler.oldest_q[0]$_DFFE_PP_/QN to
           u_scheduler.bank_read_address[0]$_DFF_P_/D; 61 of 27184 endpoints miss, by 0.9881 ns in all
   figures: period_ns=0.8333 setup_slack_ns=-0.028289 hold_slack_ns=0.010968

6 Open
======

The skew after routing is 62.2 ps at SS, above the aim of 41.7 ps. About
33 ps of it is the early and late gap on some 240 ps of insertion delay, and
the rest the late spread of the lane, write crossbar and ungated groups
(17 to 18 ps each). The SRAMs still set the earliest arrival, 3.8 ps below
the earliest register, because BUFx5 leaves them 5 to 13 ps short. The tree
has seven buffer levels on its ungated paths, and the upper levels drive one
to four cells each, so a flatter tree is the next lever on the derate share.
No trial here changed the insertion delay.

The worst setup path still loses 20.8 ps to skew (launch 245.7, capture
209.0, CRPR 15.9). Both of its registers are in the scheduler and their
clock paths part near the root, so the loss is the derate gap, which the
fixes did not touch. The setup gain after routing came from the data paths,
and the flow's setup at SS stays 36.4 ps short of 833.3 ps.

Of the sign-off command only the slack group of the 1.2 GHz grade was run on
this layout, and it failed on setup as the flow does. Its other groups, DRC,
LVS and the equivalence of the routed netlist were not run, and neither was
the starting layout's sign-off, so there is no sign-off figure to set
against. The 937.5 ps grade was timed only by the placed classes at global
routing. The layout is of commit 1a5992c's
RTL, and main has since changed the scheduler and the datapath.
