..
   ============================================================================
   power_recovery.rst
   Power estimate and power recovery after routing
   ============================================================================

=====================================
 Power recovery on the routed layout
=====================================

Release 2.1 must bring the sign-off power of the workload, SRAM estimate
included, from 87.74 to 84.0 mW at 937.5 ps and from 97.43 to 93.0 mW at
833.3 ps. The SRAMs are fixed, so the standard cells must lose 3.74 mW of
35.22 mW and 4.43 mW of 38.83 mW (run 32). This record covers the layout
flow's share: an estimate of the power of any layout stage, a recovery
stage between detailed routing and the final stage, and trials of the same
recovery earlier in the flow. Every run started from the release 2.0
rebuild, whose stages are byte for byte those of run 34 (11_drt.odb sha256
5379f0a8706e, 12_final.odb 31e82271ac9f).

1 Power estimate
================

``make power-estimate POWER_STAGE=NAME`` writes the stage's netlist, runs
the locked testbench's workload on it in the simulator at each grade's
period, and reads the toggles of every net into a layout tool session at
TT with the grade's func SDC (flow/power.tcl). Routed stages are extracted,
globally routed ones priced on their guides and placed ones estimated as
their stage does. The groups are those of the sign-off. The simulator's
activity file names nets, so each net's activity is set on its driver. A
stage takes about 70 s for both grades.

On the release 2.0 layout, ``make power-compare`` set the estimate of
12_final against the power check of the release rebuild's sign-off. The
comparison is listed below, in mW.

============================ ======== ======== ====== ======== ======== ======
Group                        Estimate Sign-off Diff.  Estimate Sign-off Diff.
                             937.5 ps 937.5 ps        833.3 ps 833.3 ps
============================ ======== ======== ====== ======== ======== ======
clock network                5.740    5.631    +1.9 % 6.406    6.288    +1.9 %
sequential cells             13.788   13.710   +0.6 % 15.245   15.168   +0.5 %
combinational cells          16.320   15.880   +2.8 % 17.855   17.372   +2.8 %
standard cells               35.849   35.220   +1.8 % 39.505   38.828   +1.7 %
SRAMs, Liberty               12.589   12.522   +0.5 % 13.678   13.605   +0.5 %
total with the SRAM estimate 88.439   87.743   +0.8 % 98.184   97.433   +0.8 %
============================ ======== ======== ====== ======== ======== ======

Cell by cell, the differences add up to 0.73 mW at 937.5 ps and 0.80 mW
at 833.3 ps, of 307,699 instances, and the estimate is the higher in
almost every cell. The estimate therefore reads some 1.8% high on the
standard cells, and a change is judged by its difference, which that
offset does not touch. ``make power-compare-case`` shows the comparison
failing on a copy of the sign-off's figures with the clock network raised
by half.

The estimates of release 2.0's stages at 833.3 ps are listed below, in mW.
Before the tree the clocks are ideal, so the clock network holds only the
clock gates. Global routing reads 1.0% above the routed stage, so a change
can be judged there.

============== ============= ========== ============= ==============
Stage          Clock network Sequential Combinational Standard cells
============== ============= ========== ============= ==============
8_resize       1.019         15.453     14.632        31.103
9_cts          6.250         15.016     15.266        36.532
10_grt         6.579         15.271     18.048        39.898
11_drt         6.406         15.245     17.855        39.505
============== ============= ========== ============= ==============

2 Cause
=======

Of the 38.83 mW of standard cells at 833.3 ps (run 32), the registers' own
clock power makes up most of the sequential 15.17 mW and, with their clock
pins, the switching part of the clock network. Neither moves without
gating in the RTL. The 13,366 cells outside the units drew 13.54 mW in the
sign-off's list of instances, 5.29 mW of them in the 5,332 buffers and
inverters of setup repair and 0.80 mW in the 4,045 hold buffers. Most of a
repair buffer's power is the switching of the net that it drives, which a
removal hands to the driver. In a session of the estimate with all 2,347
repair buffers removed (placement parasitics before and after), the
combinational cells lost 1.06 mW and the registers gained 0.89 mW, so
removal alone is worth some 0.2 mW.

Sizes are set at global routing, whose estimate is some 60 ps slower than
extraction at 833.3 ps (setup -27.4 ps at 10_grt, +35.8 ps at 11_drt), so
the routed layout carries cells sized for paths that no longer need them.
The threshold mix adds to it. In an estimate session with every LVT and
SLVT cell but the clock cells set to RVT, the standard cells lost 0.57 mW,
and with the clock tree's SLVT buffers and the clock gates set to RVT the
clock network lost another 0.47 and 0.18 mW. None of these sessions was
timed.

3 Fix
=====

The recovery stage (flow/recover.tcl, ``make layout-11_recover``) reads
11_drt, times it on extracted wires at both corners and takes these steps:

1. Clock cells, the scan enable tree, the port buffers and every cell on a
   path from an input port or to an output port are held.
2. Buffers are taken out where their driver keeps 60 ps of setup at SS,
   their loads keep 20 ps of hold at FF and the joined net spans 10 um at
   most. Each of two rounds takes out buffers that share no net, and puts
   back every one that left its driver or loads under those margins or
   broke a slew or load limit. The changed nets are routed and extracted.
3. The layout tool's power recovery gives cells with setup slack smaller
   sizes and slower thresholds at a setup margin of 40 ps (30 and 50 ps are
   tried when it takes its work back), and hold is repaired to 9 ps. The
   changed cells are legalized with all others locked, their nets routed
   again and extracted.
4. Where setup at SS is below 35 ps, paths are sized up on the extracted
   wires, then legalized and routed again.

The stage must keep setup at SS at 35 ps and hold at FF at 8.6 ps or
better, the flow's figures of release 2.0 rounded down, the SLVT share
within 25% and the route free of violations (``make recover-check``, shown
failing by ``make recover-check-case``). The port paths are held because
the stage times the 833.3 ps grade alone, and a port path's budget does
not grow with the period as a register path's does, so a port path with
slack to spare at 833.3 ps can be the worst at 937.5 ps. The first version
of the stage resized them. Its layout, that of trial r9 below, went
through the same sign-off groups as run 40, and setup at 937.5 ps fell
from +124.1 to +115.1 ps on an input port path (s_axis_tuser[4] to
u_ingress.stripe_end_q[1]), while 833.3 ps read +50.9 ps and the power
87.11 and 96.74 mW.

The final stage now reads 11_recover, and its outputs keep their names.
flow/cts.tcl is unchanged. Where the tree stage would change for power
is named in section 6.

4 Trials
========

Each trial ran the stage or the flow from the release 2.0 rebuild's
databases in build/trials/NAME. The trials of the recovery on 11_drt (run
38) are listed below with the standard cells' estimate of the result at
833.3 ps and the flow's slack at 833.3 ps (setup at SS, hold at FF).

===== ================================================== ========= ======= ======
Trial Change                                             Standard  Setup   Hold
                                                         cells, mW ps      ps
===== ================================================== ========= ======= ======
base  release 2.0, 11_drt                                39.505    +35.75  +8.64
r1    all 5,348 buffers with slack on both sides taken   not read  -59.91  +10.05
      out at once, then sizing
r2    sizing alone, registers held, hold margin 10 ps    39.020    +35.60  +13.71
r3    sizing at a margin of 20 ps, taken back            not read  +35.74  +12.15
r5    buffers in rounds, no span limit                   not read  -232.90 +12.52
r6    buffers in rounds, span 10 um, no sizing           39.389    +41.87  +12.15
r7    r6 then sizing, one route for both                 38.877    +26.03  +11.84
r8    a route after each, registers free                 38.841    +35.20  +11.85
      (63 router violations)
r9    r8 with nets of violations routed again and a      38.864    +40.16  +11.97
      repair of setup on extracted wires
r10   r9 with the port paths held (kept)                 38.940    +35.51  +11.93
===== ================================================== ========= ======= ======

Trial r4 took buffers out one at a time, timed after each. It managed
under one buffer a second and was stopped. In r1 and r5 the timer saw each
joined net without wires until the route, and the buffers' long nets then
cost up to 270 ps once routed. In r7 the new wires of resized cells took
10 ps from paths that the sizing had left at 36 ps, which the repair of r9
gives back. The 937.5 ps grade, timed by ``make stage-timing``, read +112.36 ps
at SS on 11_drt, +102.68 ps after r9 and +113.08 ps after r10.

Two trials ran the same sizing earlier in the flow (run 39), through
11_drt from 7_place (e2) and from 8_resize (e1), with the stage scripts
changed in the worktree alone and no recovery stage after them. Their
results after detailed routing are listed below at 833.3 ps.

===== ================================================ ========= ======= ====== ========
Trial Sizing added                                     Standard  Setup   Hold   Overflow
                                                       cells, mW ps      ps     gcells
===== ================================================ ========= ======= ====== ========
base  none                                             39.505    +35.75  +8.64  1,364
e2    after placement repair, margin 0 ps              39.272    +19.20  +12.49 1,375
e1    at the end of the tree stage, margin 10 ps       39.422    +24.96  +10.23 29
===== ================================================ ========= ======= ====== ========

Both lose most of their saving to the repair at global routing, whose
estimate is slower than the wires, and both leave setup 11 to 17 ps below
release 2.0 after routing. Neither is kept. Trial e1 has 22 gcells over
the router's reserve after the first global route and 29 after the repair
route, against 2,197 and 1,364, with the clock cells unchanged. Why the
sizing at the end of the tree stage clears the overflow was not found.

5 Results
=========

``make final`` ran the whole flow in build/rs_encoder from the release 2.0
rebuild's databases (run 40). The change of flow/settings.tcl redid stages
1_floorplan to 11_drt, which came out byte for byte as before, then
11_recover, 12_final, the GDS and the picture. The sign-off command ran
the groups power, slack and electrical on the result with each
configuration (``signoff run signoff/rs_encoder_1200.toml --only
power,slack,electrical --out build/signoff/check_1200``, and the same with
signoff/rs_encoder.toml to build/signoff/check). The figures of release
2.0 (run 32) and of run 40 are listed below.

=============================== ========== ========== ========== ==========
Figure                          2.0,       run 40,    2.0,       run 40,
                                937.5 ps   937.5 ps   833.3 ps   833.3 ps
=============================== ========== ========== ========== ==========
setup, worst at SS              +124.1 ps  +124.9 ps  +51.6 ps   +48.5 ps
hold, worst at FF               +7.2 ps    +13.0 ps   +7.2 ps    +13.0 ps
electrical                      pass       pass       pass       pass
power                           87.74 mW   87.18 mW   97.43 mW   96.82 mW
  clock network                 5.63 mW    5.62 mW    6.29 mW    6.28 mW
  sequential cells              13.71 mW   13.66 mW   15.17 mW   15.11 mW
  combinational cells           15.88 mW   15.38 mW   17.37 mW   16.83 mW
  standard cells                35.22 mW   34.66 mW   38.83 mW   38.22 mW
  internal                      29.64 mW   29.16 mW   32.66 mW   32.13 mW
  switching                     16.97 mW   16.93 mW   18.65 mW   18.60 mW
  leakage                       1.13 mW    1.10 mW    1.13 mW    1.10 mW
power goal of release 2.1       84.0 mW    84.0 mW    93.0 mW    93.0 mW
estimate, standard cells        35.85 mW   35.33 mW   39.51 mW   38.94 mW
flow's setup at SS, hold at FF  +112.4,    +113.1,    +35.8,     +35.5,
                                +8.6 ps    +11.9 ps   +8.6 ps    +11.9 ps
core_clk skew at SS (own check) 58.8 ps    58.4 ps    58.8 ps    58.4 ps
SLVT share of cells             6.5%       4.3%       6.5%       4.3%
cells, cell area                78,078,    77,271,    78,078,    77,271,
                                11,769.5   11,634.2   11,769.5   11,634.2
                                um2        um2        um2        um2
utilization, routed             62.7%      61.9%      62.7%      61.9%
=============================== ========== ========== ========== ==========

The standard cells lost 0.56 mW at 937.5 ps and 0.61 mW at 833.3 ps in the
sign-off (1.6%), 15% and 14% of the 3.74 and 4.43 mW that release 2.1
needs. The estimate gave 0.52 and 0.57 mW for the same change. Almost all
of it is combinational. The worst setup path at 833.3 ps moved to the
scheduler (u_scheduler.m_code_q[15] to gen_context[7].next_context_q[3])
and lost 3.1 ps, with the flow's own worst slack 0.24 ps below release
2.0. The sizing leaves many more paths close to its margin, and the
sign-off's worst slack now reads 13 ps above the flow's, against 16 ps on
release 2.0. The 3.1 ps is 0.4% of the period and is taken for the 0.61
mW. The 937.5 ps grade keeps its worst path (m_axis_tready into
the egress output register). Hold gains 5.8 ps at FF, since hold is
repaired to 9 ps in the stage. ``make own-checks-grades`` passed 7 of 7 at
both periods on run 40.

Against release 2.0's routed database, 1,673 buffers are gone (1,668 hold
buffers, 4 of setup repair and 1 of slew repair) and 866 are new, put back
or added by hold repair, so 807 cells fewer. 4,984 cells took another size
(4,623 smaller, 360 larger) and 2,536 another threshold (906 SLVT and 904
LVT to RVT, 623 SLVT to LVT, 103 to a faster one), 234 of them registers.
The stage took 208 s on four threads. Each routed step is listed below with
the flow's slack (setup at SS, hold at FF, ``make stage-timing``) and the
standard cells' estimate (``make power-estimate``).

====================== ====== ========= ========= ========= ========= ========= ====== ====
Step                   Cells  Cell area Estimate  Estimate  Setup     Setup     Hold   Time
                              um2       937.5, mW 833.3, mW 937.5, ps 833.3, ps FF, ps s
====================== ====== ========= ========= ========= ========= ========= ====== ====
11_drt                 78,078 11,769.5  35.849    39.505    +112.36   +35.75    +8.64  0
buffers out, routed    76,896 11,665.1  35.711    39.354    +112.36   +35.75    +8.66  21
sized, hold, routed    77,226 11,630.7  35.322    38.931    +109.44   +8.37     +11.93 181
setup repaired, routed 77,271 11,634.2  35.330    38.940    +113.08   +35.51    +11.93 208
====================== ====== ========= ========= ========= ========= ========= ====== ====

The buffers gave 0.15 mW at 833.3 ps and the sizes and thresholds 0.42
mW. Sizing took setup from +35.85 ps on the old wires to +8.37 ps once the
changed nets were routed, and the repair of the last step brought it back
to +35.51 ps for 45 cells and 0.01 mW.

Lines of the reports follow.

.. code-block:: text

   11_recover.log
   cells held: 6845
   unbuffer round 1: 1358 buffers taken out, 370 put back
   unbuffer round 2: 668 buffers taken out, 474 put back
   unbuffered and routed: 1713 nets, 21 s into the stage
   sizes and thresholds recovered at a setup margin of 40 ps
   resized    slow        setup wns     8.37 tns        0.00   hold wns    32.16 tns        0.00
   repaired   slow        setup wns    35.51 tns        0.00   hold wns    32.16 tns        0.00
   repaired   fast        setup wns   200.83 tns        0.00   hold wns    11.93 tns        0.00
   router violations  0
   antenna violations 0

   make recover-check
   setup wns 35.75 to 35.51 ps at slow, least of all scenes 35.51 ps (floor 35.00)
   hold wns 8.64 to 11.93 ps at fast, least of all scenes 11.93 ps (floor 8.60)
   pass  recovery: setup 35.51 ps, hold 11.93 ps, SLVT 4.3 %, no violations

   signoff, power, slack and electrical at 833.3 ps
   PASS  power        4 of 4 items passed, 536 s
   PASS  electrical   13 of 13 items passed, 564 s
   PASS  slack        36 of 36 items passed, 564 s
   figures: power_mw=96.824 period_ns=0.8333 setup_slack_ns=0.048525 hold_slack_ns=0.012965

   signoff, power, slack and electrical at 937.5 ps
   figures: power_mw=87.184 period_ns=0.9375 setup_slack_ns=0.12493 hold_slack_ns=0.012965

   make power-compare on run 40, 833.3 ps
     combinational            17.347 mW  16.829 mW      +3.08 %
     standard cells           38.940 mW  38.222 mW      +1.88 %
   pass  power estimate within 4.0 % of sign-off in every group

6 Open
======

The recovery stage gives 15% of what release 2.1 needs from the standard
cells at 937.5 ps and 14% at 833.3 ps, so neither power goal is met by the
layout flow alone. The rest must come from clock gating in the RTL, which
is another change, and from the clock tree. In the tree stage, two places
would move power, and flow/cts.tcl was left as it is. The tree's SLVT
buffers (``clock_root_cell`` and ``clock_tree_cells`` of flow/settings.tcl)
cost 0.47 mW at 833.3 ps against RVT by the estimate, with their delay and
the skew not timed. The hold repair of the stage (``repair_timing -hold``
at ``cts_hold_margin``, 15 ps) pads paths that have hold slack once
routed, since 1,668 of the buffers that the recovery takes out are hold
buffers. A smaller margin there, or hold repair after global routing,
would leave them out from the start.

Setup at 833.3 ps in the sign-off is 3.1 ps below release 2.0, as argued
in section 5. The stage holds the flow's own figure to 35 ps and does not
time the 937.5 ps grade, whose port paths are held instead. A stage that
timed both grades' constraints was not tried.

Of the 2,347 buffers of setup repair, the removal took out 4, the only
ones whose joined net would span 10 um or less. The others join longer
nets, which the timer cannot judge before they are routed, and trials r1
and r5 showed what that costs. Their 2,985 inverters are not candidates.
A removal that priced the joined net before judging it was not written.

The first buffer round puts back about one buffer in four and the second
about two in three. A put-back buffer stands where the old one stood, but
takes a new name (hold1145317247 in place of hold11453), and its nets are
routed again. The stage's own count of removed buffers (1,182) can count a
buffer that was taken out, put back and taken out again under its new
name, so the counts of section 5 come from the DEFs of 11_drt and
11_recover.

Trial e1 took the first global route from 2,197 to 22 gcells over the
reserve, which bears on the open overflow aim (global_route_overflow.rst,
release_2_0.rst). It was not followed, since it cost 10.8 ps of setup after
routing.

Of the sign-off command, only the groups power, slack and electrical were
run on run 40. DRC, LVS, IR drop, the routed netlist's equivalence, the
gate-level simulation, the placement and routing checks and the record
were not run, and neither were ``make views`` and the views' read-backs.
The new cases (``make power-compare-case``, ``make recover-check-case``)
need a routed layout and a sign-off run, so CI, which builds the layout
through placement only, does not run them. The estimate's workload starts
from X in the simulator, while the sign-off's starts from random values,
and the estimate leaves out the time at X, which is 2.5 us on the output
data bus.

A make run that remakes 12_final can leave final.gds and final.png as
they were, since final.def has no recipe of its own. A second ``make
final`` then writes them. ``make power-estimate`` on a stage whose stamp is
out of date remakes the layout up to that stage first, as it did here for
the release 2.0 stages, which came out byte for byte as before.
