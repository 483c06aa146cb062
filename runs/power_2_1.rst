..
   ============================================================================
   power_2_1.rst
   Power of release 2.0 and 2.1 by unit and cell class
   ============================================================================

=====================================
 Power of release 2.1, runs 35 to 45
=====================================

Release 2.1 must bring the sign-off's power figure of the workload run, at
TT on the final netlist with the limits' SRAM estimate on top, from 87.74
to 84.0 mW at 937.5 ps and from 97.43 to 93.0 mW at 833.3 ps. The SRAMs'
part is fixed, so the standard cells had to lose 3.74 mW of 35.22 mW and
4.43 mW of 38.83 mW. This record gives the breakdown of release 2.0 that
set the order of the work, what each change saved, and the closure of
release 2.1.

1 Runs
======

The runs of this record are listed below. Each sign-off figure is the
power check's power_mw, and each breakdown is ``make power-breakdown`` (or
scripts/power_breakdown.py on the same inputs) on the run's
power/instances.tsv and final netlist.

=== ========= ==================================================================
Run Commit    Content
=== ========= ==================================================================
35  4756738   release 2.0 rebuilt by ``make signoff`` in a clean clone with no
              lock beside it: final DEF identical to run 31 (12_final.odb
              sha256 31e82271ac9f), SIGNOFF PASS in both configurations
              (29 checks each), 87.743 and 97.433 mW
36  4756738   the power and ir checks over the stripes of run 35's layout
              (signoff/rs_encoder_stripes.toml and rs_encoder_1200_stripes.toml)
37  d2aa4a0   release 2.0's flow on the RTL with the new clock gates, to GDS,
              and the power check at both grades
38  4211957   runs 38 to 40: the recovery stage on release 2.0's netlist
              (power_recovery.rst), run 40 to GDS with the power check
41  1d90bfa   the release 2.1 clock tree and hold repair on release 2.0's
              placement (clock_tree_2_1.rst); power not measured
42  869b0f2   the clock gates, the recovery stage and the first part of the
              tree change, to GDS, and the power and slack checks
43  5b93689   release 2.1's layout, full sign-off of both configurations
              with --record
44  5b93689   the power and ir checks over the stripes of run 43's layout
45  5b93689   the release run: ``make signoff SIGNOFF_ARGS=--release`` in a
              clean clone with the lock beside it, then ``make views``
=== ========= ==================================================================

2 Breakdown of release 2.0
==========================

The breakdown of run 35 by cell class is listed below, in mW, for the
whole run and for the stripes and the rest of the run, split by energy.
The stripes run from the first accepted data beat to the last output beat
(2,523 to 11,871 ns of the 12,413 ns run at 937.5 ps, 2,523 to 10,825 ns of
11,363 ns at 833.3 ps). A register is gated when a clock gate stands
between it and the clock port.

================ ====== ======= ======= ======= ======= ======= =======
Class            Cells  937.5   stripes rest    833.3   stripes rest
================ ====== ======= ======= ======= ======= ======= =======
SRAM (typical)   8      12.522  16.086  1.656   13.605  17.982  1.734
logic            53,676 9.526   12.638  0.038   10.403  14.225  0.038
gated flop       8,336  7.692   10.006  0.637   8.422   11.266  0.710
ungated flop     4,205  6.018   6.314   5.115   6.745   7.108   5.763
repair buffer    6,042  5.467   6.973   0.876   5.998   7.848   0.982
clock buffer     612    4.402   4.580   3.860   4.935   5.154   4.342
clock gate       317    1.386   1.718   0.371   1.524   1.934   0.414
hold buffer      4,045  0.729   0.936   0.099   0.800   1.053   0.111
scan enable      845    0.000   0.000   0.000   0.000   0.000   0.000
================ ====== ======= ======= ======= ======= ======= =======

By unit, the largest sums at 833.3 ps were the butterfly units (9.42 and
7.31 mW), rs_ingress (5.16 mW, 3.67 mW of it outside the stripes),
rs_write_xbar (3.87 mW), the clock cells shared by several units
(3.28 mW), rs_scheduler (3.27 mW) and the skew table (1.56 mW, the same in
every phase). The registers that no gate stopped took 6.0 mW at 937.5 ps,
5.1 mW of it outside the stripes: 1,645 in rs_ingress (2.32 mW), the skew
table's 912 (1.17 mW), 567 in rs_scheduler (1.01 mW), 529 in rs_egress
(0.78 mW) and 286 in rs_regs (0.39 mW).

The 13,366 placed cells that belong to no unit in the run 31 picture are
281 copies of clock gates, which the script gives to their unit by name,
and 13,085 cells that it gives to the unit of the cells they drive, else of
the cell that drives them: 6,042 repair buffers (1,215 and 1,187 in the
butterfly units, 872 in rs_egress, 840 in rs_write_xbar, 725 in
rs_ingress), 4,045 hold buffers (3,020 on the eight banks, 444 in
rs_ingress), 1,649 cells of logic, 845 of the scan enable tree and 504
clock buffers, 172 of them shared.

Run 36 gave 99.25 mW over the stripes at 937.5 ps and 111.57 mW at
833.3 ps, with a static drop of 1.835% and 2.066% of the supply, against
87.74 and 97.43 mW and 1.53% and 1.71% over the whole run.

3 Changes and savings
=====================

The changes were taken in the order of the breakdown. Each expected saving
and the measured one are listed below, in mW of the sign-off's figure.

=============================== ================ ================ ==========================
Change                          Expected         Measured         Run
=============================== ================ ================ ==========================
clock gates on 2,876 registers  3.3 and 3.7      3.50 and 3.98    37 against 35, release
(RTL, 9627940)                                                    2.0's flow
power recovery stage            not estimated    0.56 and 0.61    40 against 35, release
                                                                  2.0's netlist
clock tree, scan chains along   not estimated    not measured     41, release 2.0's
the tree, SRAM hold at global                                     placement
route
recovery, tree and hold repair                   0.89 and 0.96    43 against 37
on the gated netlist
all changes                     3.74 and 4.43    4.40 and 4.94    43 against 35
                                needed
=============================== ================ ================ ==========================

Each pair of figures is at 937.5 ps and at 833.3 ps. The gates' expected
saving is the clock-pin energy of the scan flop (1.094 fJ a cycle at TT)
for each register behind a new gate, times the share of cycles in which
the gate stays closed in the workload (2.73 and 3.08 mW), and the load of
the clock nets behind the gates (about 0.6 mW). It came out near the
measure. From run 35 to run 43 at 833.3 ps the registers took 3.30 mW
fewer (the ungated class 4.42 mW fewer, the gated class 1.12 mW more, as
2,876 registers moved into it), the clock buffers 1.35 mW fewer and the
clock gates 0.32 mW more, with the tree change included. The recovery stage and the
tree were judged at the routed stage by the flow's power estimate
(power_recovery.rst, clock_tree_2_1.rst). The tree change is measured only
together with the recovery stage, in run 43.

4 Closure
=========

Run 43 built release 2.1 from the frozen RTL against the 1.2 GHz
constraints and ran the sign-off command in full with both configurations
and --record, and the own checks at both periods. The flow gave setup
+27.5 ps at SS after detailed routing and +36.6 ps after the recovery
stage, which sizes cells up where a path falls under its floor of 35 ps,
hold +14.1 ps at FF, SLVT 4.2% and no router violation. The sign-off
command gave::

   figures: ... power_mw=83.344 period_ns=0.9375 setup_slack_ns=0.12659 hold_slack_ns=0.012335 ...
   SIGNOFF FAIL rs_encoder (not signed off): 28 passed; failed: goals; ...
   figures: ... power_mw=92.493 period_ns=0.8333 setup_slack_ns=0.05004 hold_slack_ns=0.012335 ...
   SIGNOFF FAIL rs_encoder_1200 (not signed off): 28 passed; failed: goals; ...

The goals check failed only on the pending rows of the two power goals,
which the run had met ("nothing fails under the pending row
rs_encoder:goals:power_mw: remove the row"). The rows were removed at
5b93689, with the recorded figures. The release run 45 repeated the
sign-off on that commit from a clean clone: the routed database came out
byte for byte as in run 43 (12_final.odb, sha256 d474645bd1de), both
configurations gave SIGNOFF PASS with 30 checks each (goals 5 of 5, faults
11 of 11, record 16 of 16) at 83.344 and 92.493 mW, and the own checks
passed 7 of 7 at both periods. The own checks passed 7 of 7
at both periods. Run 44 gave 94.75 mW over the stripes at 937.5 ps and
106.51 mW at 833.3 ps, with a static drop of 1.78% and 2.00% on VDD.

By class, the whole run at 833.3 ps moved as listed below, in mW.

================ ======= ======= ============================================
Class            2.0     2.1     Cause
================ ======= ======= ============================================
SRAM (typical)   13.605  13.509  none, no lever
logic            10.403  9.844   recovery sizing, fewer repair cells
gated flop       8.422   9.538   2,876 registers moved from the ungated class
ungated flop     6.745   2.328   the new gates
repair buffer    5.998   6.025   recovery removed some, repair of the new
                                 placement added others
clock buffer     4.935   3.590   the new gates stop their leaf nets, tree
                                 of larger buffers in fewer levels
clock gate       1.524   1.840   twelve new gates and their copies
hold buffer      0.800   0.819   3,156 buffers against 4,045
================ ======= ======= ============================================

5 Release 2.0 against release 2.1
=================================

The figures of release 2.0 are those of runs 35 and 36 (equal to run 32's
sign-off), and those of release 2.1 of runs 43 and 44.

=============================== ========== ========== ========== ==========
Figure                          2.0,       2.1,       2.0,       2.1,
                                937.5 ps   937.5 ps   833.3 ps   833.3 ps
=============================== ========== ========== ========== ==========
power, whole run (mW)           87.74      83.34      97.43      92.49
clock network                   5.63       4.74       6.29       5.28
sequential cells                13.71      10.78      15.17      11.87
combinational cells             15.88      15.39      17.37      16.84
SRAMs, Liberty and limits       52.52      52.43      58.61      58.51
power over the stripes (mW)     99.25      94.75      111.57     106.51
butterfly units 0 and 1         15.29      14.83      16.73      16.23
rs_ingress                      4.62       3.72       5.16       4.12
rs_write_xbar                   3.53       3.35       3.87       3.67
rs_scheduler                    2.96       3.02       3.27       3.34
clock cells shared by units     2.92       2.28       3.28       2.56
eight banks, SRAM and cells     14.46      14.13      15.72      15.36
rs_egress                       1.77       1.34       1.96       1.47
skew table                      1.39       0.09       1.56       0.10
rs_regs                         0.47       0.25       0.52       0.27
setup at SS and FF              +124.1 ps  +126.6 ps  +51.6 ps   +50.0 ps
hold at SS and FF               +7.2 ps    +12.3 ps   +7.2 ps    +12.3 ps
core_clk skew, SS and FF (ps)   58.8, 40.1 66.6, 44.5 58.8, 40.1 66.6, 44.5
global route over the reserve   1,364      832        1,364      832
IR drop, whole run, VDD and VSS 1.51, 1.53 1.38, 1.36 1.66, 1.71 1.51, 1.51
IR drop, stripes, VDD and VSS   1.83, 1.84 1.78, 1.74 2.06, 2.07 2.00, 1.96
SLVT share                      6.5%       4.2%       6.5%       4.2%
utilization, floorplan, routed  51.6, 62.7 51.7, 62.3 51.6, 62.7 51.7, 62.3
cells in synthesis              66,675     66,819     66,675     66,819
cell area (um2)                 11,769.5   11,694.8   11,769.5   11,694.8
bank read to bank write         5 to 6     5 to 6     5 to 6     5 to 6
throughput, cycles per beat     1.1949     1.1949     1.1949     1.1949
=============================== ========== ========== ========== ==========

The rows by unit are the breakdown's sums of the whole run, with the cells
that the layout added given to their units. Skew is the own check's
figure after routing (after the recovery stage in 2.1). Cells in synthesis
count standard cells, and cell area is the sign-off's, standard cells
alone.

6 Not checked
=============

The power figures come from activity without cell delays, so glitch power
is left out, and the SRAMs are counted at their typical model and at the
limits' estimate on top. The margin to the goals is 0.66 mW at 937.5 ps and
0.51 mW at 833.3 ps. The tree change was not measured alone. Global
routing ends with 832 gcells over the reserve and the core_clk skew at SS
is 66.6 ps against the aim of 41.7 ps, both own aims that stay open in
signoff/pending. Setup at 833.3 ps rests on the detailed router's choices:
two builds of run 41's flow that differed in one port buffer gave +31.3
and -102.3 ps after detailed routing (clock_tree_2_1.rst).
