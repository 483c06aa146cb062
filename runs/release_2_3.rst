..
   ============================================================================
   release_2_3.rst
   Release 2.3's counter repair, layout and sign-off
   ============================================================================

=========================================================
 Release 2.3: counter clears and reads, runs 59 to 68
=========================================================

Release 2.3 takes release 2.2.1's CONTROL bits [6:2] into rtl/ and repairs
the counter clears and reads (block specification, sections 4.3 and 14),
and it is laid out anew with release 2.2's flow. Runs 59 to 64 built the
layout with ``make final THREADS=4``, run 65 is the sign-off that wrote
runs/signoff.csv, run 67 is the release run, and run 68 gives power and
drop over the stripes. Setup at
SS and hold at FF below are the stage logs' against the 1.2 GHz grade's
constraints, on the flow's own extraction.

1 The counter fault
===================

Every counted event is registered once in ingress or egress, so at the
edge of a register access the counters saw the port event of the cycle
before. The clear at the access dropped the events up to that cycle, and
the deferred clear one edge later loaded the event of the write's own
cycle, which the clear must win over. A counter read at the access missed
the event still in its event register. The second testbench's
counter_timing run, which drives port events in the very cycle of the
access, gave these lines on release 2.2.1's RTL::

   case 1, round 0, clear_counters and enable 0: BEATS reads 4, expected 3
   case 2, round 0, enable and clear_counters: STALLS reads 1, expected 0
   case 3, round 0, STALLS read: STALLS reads 39, expected 40 (stalls through edge C-1) or 41 (through edge C)

and counter_clear gave ``STALLS cleared with the enable, round 0: STALLS
reads 1, expected 0``. On the repaired RTL (commit be92cd4) all eight runs
of the second testbench pass at both periods, and all twelve of the locked
testbench. The repair registers the clear mask at the access, loads zero
one edge later, and answers counter reads one cycle late. Synthesis at SS
against the 833.3 ps grade gives 66,676 cells (66,668 standard cells and
the eight SRAMs) and 12,550 registers, against 66,827 and 12,546 in release
2.2, and the floorplan reads 51.7% of the free area as before.

2 Layout runs
=============

The layout of the repaired RTL missed the recovery stage's floor of 35 ps
at first. Each run below changed one thing, from the paths of the run
before it.

=== ============================================= ============ ============ ============ ==========
Run Change                                        Detailed     Recovery,    Hold at FF   Global
                                                  route, setup setup        after        route over
                                                                            recovery     reserve
=== ============================================= ============ ============ ============ ==========
59  repaired RTL on release 2.2's flow            +18.2 ps     +18.4 ps,    +12.5 ps     465
                                                               failed
60  recovery takes out hold buffers beyond their  +18.2 ps     +28.6 ps,    +11.3 ps     465
    need                                                       failed
61  its last setup repair may size port cells     +18.2 ps     +36.2 ps     +11.3 ps     465
62  an M5 pair at row ends next to the keep-outs  +10.4 ps     +33.6 ps,    +13.1 ps     16
                                                               failed
63  that repair may buffer                        +10.4 ps     +34.8 ps,    +13.0 ps     16
                                                               failed
64  that repair aims at 40 ps                     +10.4 ps     +35.5 ps     +13.1 ps     16
=== ============================================= ============ ============ ============ ==========

Run 59. The worst paths ran from s_axis_tvalid to the ingress queue's
entries, where pre-route hold repair had left up to four buffers on the D
pin behind the valid select::

   Startpoint: s_axis_tvalid (input port clocked by core_clk)
   Endpoint: u_ingress.data_q[808]$_DFFE_PP_
   ...  u_ingress._08589_/Y (AO32x1_ASAP7_75t_L)  861.1
        hold14631/Y (BUFx4_ASAP7_75t_R)             903.7
        hold14632/Y (BUFx4_ASAP7_75t_R)             945.1
        hold14633/Y (BUFx2_ASAP7_75t_R)             977.1
        hold14950/Y (BUFx2_ASAP7_75t_R)            1007.9
   18.2   slack (MET)

After extraction the same pin kept 77.6 ps of hold slack at FF in func and
shift, so the buffers were beyond their need. At the tree stage, on the
placement's estimate, the pin had 15.3 ps of hold slack with no buffer on
it, and the global route's estimate put the entry's clock 104.7 ps later
at FF and the budget's reference clock 62.3 ps later, so its repair added
the chain. The recovery stage's
rounds take out only buffers on paths with 60 ps of setup to spare, and it
held every cell of a port path.

Run 60 added a round that takes out a buffer on a path with less setup
slack when its loads keep the hold margin of 20 ps without it, in func
and in shift, and their setup gets no worse. It took 59 out, among them
hold14632, and put back 100, mostly on scan inputs whose hold would have
fallen under the margin; the queue's path went to +57.6 ps. The worst path then
was the egress output m_axis_tdata[67] at +28.6 ps, behind an SDFHx1 with
12.8 fF on its output, an INVx2 and two LVT buffers, all held.

Run 61 let the stage's last setup repair, which only sizes cells up or
swaps them to a faster threshold, touch the cells of port paths, and the
stage ended at +36.2 ps. Its sign-off (run 61's, section 3) failed the
drop on VSS at 833.3 ps.

Run 62 added the row-end M5 pairs of specification section 6.4 (x 84.4 and
165.8 um). Its placement and routes came out new, with 16 gcells over the
reserve after global routing against 465, and the recovery stage ended at
+33.6 ps on lane products behind a 23.5 fF net with a 158 ps slew
(u_unit_0.gen_lane[3].u_lane.product_q[10]). Run 63 let the last repair
buffer too and ended at +34.8 ps on the same path. A trial on run 63's
resized database found that repair ending at +32.8 ps with a margin of
35 ps and at +37.9 ps with a margin of 40 ps, before the changed nets were
routed, so run 64's repair aims at 40 ps.

3 Sign-off of run 61
====================

``make signoff SIGNOFF_ARGS=--record`` on run 61's layout gave:

.. code-block:: text

   SIGNOFF PASS rs_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL rs_encoder_1200 (not signed off): 27 passed; failed: mutants, ir; not applicable:
                frozen, antenna, rebuilt, levels, record
   own-checks: 8 passed, 0 failed      (937.5 ps)

The 1.2 GHz grade's drop on VSS was over its limit at one rail end::

   fail drop/VSS: 2.512 % (at most 2.5), 17.6 mV at u_write_xbar._06260_ (166.185, 41.58)

The regular M5 straps stand at x 163.6 and 174.4 um there, and the one at
163.6 um stops at the keep-out of banks 6 and 7, whose right edge is at
x 165.6 um. The rows from 165.6 to 174.4 um were therefore fed from their
right end alone, 8.8 um away, and the drop fell from 17.6 mV at x 164 to
168 um to 9.2 mV at 176 um and 4.4 mV at 196 um. The 781 cells there drew
0.33 mW. Release 2.2's layout had the same gap with fewer busy cells in
it. The mutants check of that grade ran while the second testbench still
named dut.u_regs.access, which the mutants' flattened netlist lacks, and
the bench did not build; the 937.5 ps grade's ran after the bench found
the access edge from the ports and passed. The figures of run 61 were not
kept: run 64's layout replaces it.

4 Sign-off of release 2.3 (runs 65 and 67)
==========================================

Run 65 is a clean clone of commit 51bd36c with the locked limits beside it,
which ran ``make signoff SIGNOFF_ARGS=--record THREADS=4`` (1 hour 53
minutes, a landing check beside it for 14 of them) and then ``make views
THREADS=4``. The layout came out byte for byte as run 64's (12_final.odb,
sha256 a132d8fbf5c7). Both configurations gave SIGNOFF PASS with 29 checks
passed and frozen, antenna, rebuilt, levels and record not applicable,
since a --record run writes the record, and the own checks passed 8 of 8
at both periods. Its record was committed as runs/signoff.csv at commit
9b48448, whose other change is the pending list; neither enters the
layout.

Run 67, the release run, is a clean clone of commit 9b48448 with the locked
limits beside it, which ran ``make
signoff SIGNOFF_ARGS=--release THREADS=4`` (68 minutes, a landing check
beside it for 8 of them) and then ``make views THREADS=4`` (6 minutes).
The layout came out byte for byte again (12_final.odb, sha256
a132d8fbf5c7). The verdicts and summaries, from the logs:

.. code-block:: text

   SIGNOFF PASS rs_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rs_encoder_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   own-checks: 8 passed, 0 failed      (937.5 ps)
   own-checks: 8 passed, 0 failed      (833.3 ps)
   pass  clock-tree       1 s  clock tree: skew core_clk 61.5 ps at 11_recover SS (bound 83.3), ...
   views-check: 10 passed, 0 failed

The record check found all 16 figures of each configuration equal to
runs/signoff.csv. The faults check caught 15 of 15 faults in each
configuration, the four counter faults among them. Under --release the
mutants check counts the locked bench alone, which caught 28 of 30 and 20
of 20 in each configuration::

   survivor 8 (all): rtl/rs_clock_gate.sv:13: gen_bank[0].u_bank.u_clock_gate.test_enable inverted at pin SE of u_unit_0.u_product_gate.u_icg
   survivor 26 (all): rtl/rs_scheduler.sv:855: gen_bank[0].u_bank.rst stuck at 0 in 'gate_enable[x] || rst', in the logic of u_scheduler.gen_context[4].u_gate.enable

With the second testbench as well, run 65 caught 30 of 30 and 20 of 20.
The drop's worst point is at a core_clk leaf buffer of unit 0
(clkbuf_leaf_6_u_unit_0__0273_ at x 136.4, y 91.5 um), 11.7 mV on VDD at
937.5 ps and 12.8 mV at 833.3 ps. Runs 65 and 67 gave the same figures.

The figures against release 2.2's (run 56) are listed below.

================================== ============== ============== ============== ==============
Figure                             2.2, 937.5 ps  2.3, 937.5 ps  2.2, 833.3 ps  2.3, 833.3 ps
================================== ============== ============== ============== ==============
power at TT, workload              83.16 mW       83.25 mW       92.29 mW       92.37 mW
setup                              +102.6 ps      +89.9 ps       +43.2 ps       +33.8 ps
hold                               +13.4 ps       +12.9 ps       +13.4 ps       +12.9 ps
static IR drop, VDD and VSS        1.74, 1.71%    1.67, 1.60%    1.92, 1.89%    1.83, 1.75%
core_clk skew at SS (own check)    68.0 ps        61.5 ps        68.0 ps        61.5 ps
global route over the reserve      457 gcells     16 gcells      457 gcells     16 gcells
SLVT share                         4.2%           4.0%           4.2%           4.0%
utilization, floorplan and routed  51.7, 62.7%    51.7, 62.7%    51.7, 62.7%    51.7, 62.7%
cell area (sign-off)               11,785 um2     11,771 um2     11,785 um2     11,771 um2
================================== ============== ============== ============== ==============

The power goals (84.0 and 93.0 mW) are met with 0.75 and 0.63 mW to
spare. The SRAM read nets route on any layer, as in release 2.2: on run
64's final layout 523 of the 2,048 read nets have more than 20 um below
M4 (most 173.0 um), against 609 in release 2.2, and their worst setup slack
in the flow's timing at 833.3 ps is +46.2 ps (``make long-nets
NETS_DIR=build/run62/layout``).

Run 68 ran the sign-off command's power and ir checks over the stripes of
the workload run on run 67's layout, in the same clone (``make
stripe-configs-check``, which found both stripe configurations equal to
what the workload run gives, then ``make power-stripes THREADS=4``). Both
checks passed in both configurations:

================================== ============== ============== ============== ==============
Over the stripes                   2.2, 937.5 ps  2.3, 937.5 ps  2.2, 833.3 ps  2.3, 833.3 ps
================================== ============== ============== ============== ==============
power at TT                        94.57 mW       94.80 mW       106.30 mW      106.56 mW
static IR drop, VDD and VSS        not recorded   2.16, 2.08%    not recorded   2.43, 2.35%
================================== ============== ============== ============== ==============

Release 2.2's figures are those of run 54, whose drop figures were not
recorded. The worst point is the core_clk leaf buffer of unit 0 that is
worst over the whole run (clkbuf_leaf_6_u_unit_0__0273_), 17.0 mV on VDD
at 833.3 ps, 0.07 points under the limit of 2.5%, which the stripes'
configurations apply as well. Release
2.1 had 1.78% and 1.74% at 937.5 ps and 2.00% and 1.96% at 833.3 ps over
its stripes (run 44), and the cause of the rise has not been examined.

5 Release 2.2.1's frozen check again (run 66)
=============================================

The frozen check of release 2.2.1's ECO stands open as an item of the
sign-off command. Run 66 tried it again: a clean clone of
commit 4d8380f ran ``make final``, ``make eco-synth`` and ``make
eco-layout`` (THREADS=4) and then ``signoff run signoff/rs_encoder_eco.toml
--only frozen`` with signoff 1.6d. Both databases came out byte for byte
as in runs 50 and 52 (12_final.odb sha256 c274ea7cbce9, eco_5_final.odb
7111ade295c6), and the check gave the same item::

   OPEN  frozen       17 of 18 items passed, 258 s
         fail layer/M1: 53 changes: _5102_ (VIA12 new at 252.099 77.805), ...

Release 2.3 replaces release 2.2.1 and needs no frozen check, so the item
is no longer on the pending list of this commit.
