..
   ============================================================================
   release_2_0.rst
   Release 2.0, one layout signed off at two grades
   ============================================================================

==========================================
 Release 2.0, one layout at two grades
==========================================

Release 2.0 is one layout of the block, signed off at the specification's
core_clk of 937.5 ps (signoff/rs_encoder.toml) and at 833.3 ps for the
1.2 GHz grade (signoff/rs_encoder_1200.toml). The RTL was re-timed for
833.3 ps (block specification, section 11), the core_clk tree was rebuilt
(clock_tree_2_0.rst), and synthesis and layout closed against the 1.2 GHz
grade's constraints.

1 Runs
======

Run 31 built the layout of commit 706090e from synthesis to the merged GDS.
The flow's own timing after detailed routing read setup +35.8 ps at SS
against 833.3 ps and hold +8.6 ps at FF, with no router or antenna
violation. Run 32 ran the sign-off command in full on that layout with
both configurations and ``--record``, side by side:

.. code-block:: text

   SIGNOFF PASS rs_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rs_encoder_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks passed at both periods on the same layout (7 of 7 each),
and ``make views`` built and read back the views of both grades (10 passed,
0 failed). The worst paths of run 32 by class are in worst_paths.rst (937.5
ps) and worst_paths_1200.rst (833.3 ps).

Run 33, the first release run, was made from a clean clone of 6e16832
with ``make signoff SIGNOFF_ARGS=--release`` and an empty build folder. It
rebuilt the layout with a final DEF byte for byte that of run 31, and
every check passed in both configurations but faults, which could not
copy the project for its four faults because the disk was full::

   ERROR faults       0 of 4 items passed, 5 s
           error bank_write_late: the project could not be copied: [Errno 28] No space left on device

Old build folders of earlier runs were removed, and run 34 repeated the
release run from a clean clone of the release commit 4756738, which
differs from 6e16832 in documents only. It rebuilt the layout again (final
DEF identical, 12_final.odb sha256 31e82271ac9f) and gave::

   sign-off command, signoff/rs_encoder.toml: SIGNOFF PASS rs_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels (exit 0)
   sign-off command, signoff/rs_encoder_1200.toml: SIGNOFF PASS rs_encoder_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels (exit 0)
   own-checks: 7 passed, 0 failed
   own-checks: 7 passed, 0 failed

with record 16 of 16 and faults 4 of 4 in each configuration, and the
figures of run 32. ``make views`` then built the views of both grades in
that clone and read each back (10 passed, 0 failed), with the same
insertion delay and hold sides as on run 31's database.

Three runs led to run 31. Run 29 routed the datapath changes alone and missed
833.3 ps by 61.5 ps in the scheduler's issue decision, while its sign-off
at 937.5 ps passed every check but record. Run 30 added the scheduler and
ingress change and missed by 1.1 ps on one product register in the flow's
timing, and by 8.7 ps on the same endpoint in the sign-off's slack check. Run 31 added
the release 2.0 clock tree, which took the core_clk skew at SS from 77.1 to
58.8 ps and setup to +35.8 ps.

2 Before and after
==================

Release 1.1's figures below are those of its sign-off (run 24, repeated in
run 25), and release 2.0's those of run 32, repeated in run 34, and the
own checks on its layout. Release 1.1 was not timed at 833.3 ps. Power is the sign-off's, at
TT in the workload at each grade's clock, and counts each SRAM at its
typical model and at the limits' estimate on top (5 mW at 937.5 ps and
5.625 mW at 833.3 ps), so power and IR drop are estimates.

=============================== ============== ============== ==============
Figure                          1.1, 937.5 ps  2.0, 937.5 ps  2.0, 833.3 ps
=============================== ============== ============== ==============
setup, worst at SS and FF       +17.3 ps       +124.1 ps      +51.6 ps
hold, worst at SS and FF        +12.8 ps       +7.2 ps        +7.2 ps
core_clk skew at SS, FF         65.4, 43.4 ps  58.8, 40.1 ps  58.8, 40.1 ps
own skew bound                  93.8 ps        93.8 ps        83.3 ps
global route over the reserve   195 gcells     1,364 gcells   1,364 gcells
power                           87.19 mW       87.74 mW       97.43 mW
  clock network                 5.16 mW        5.63 mW        6.29 mW
  sequential cells              12.80 mW       13.71 mW       15.17 mW
  combinational cells           16.57 mW       15.88 mW       17.37 mW
  SRAMs, Liberty and limits     52.67 mW       52.52 mW       58.61 mW
  internal                      28.63 mW       29.64 mW       32.66 mW
  switching                     17.42 mW       16.97 mW       18.65 mW
  leakage                       1.15 mW        1.13 mW        1.13 mW
static IR drop, VDD and VSS     1.56%, 1.50%   1.51%, 1.53%   1.66%, 1.71%
SLVT share of cells             9.6%           6.5%           6.5%
utilization, floorplan, routed  50.0%, 61.7%   51.6%, 62.7%   51.6%, 62.7%
cells in synthesis              65,584         66,675         66,675
cell area                       11,584.9 um2   11,769.5 um2   11,769.5 um2
bank read to bank write         5 to 6 cycles  5 to 6 cycles  5 to 6 cycles
throughput, sustained 32+8      1.1903         1.1949         1.1949
=============================== ============== ============== ==============

The worst setup path at 833.3 ps runs from a context head register to a
bank read address register in the scheduler (+51.6 ps), and at 937.5 ps
from m_axis_tready into the egress output register (+124.1 ps). Hold is
worst on a scan path of the write crossbar at FF (+7.2 ps), 5.6 ps less
than in release 1.1. The SRAM estimate scales with the clock at the 1.2
GHz grade, which accounts for 6.1 of the 9.7 mW between the two grades.

3 Open
======

Two aims of the project's own stay open in signoff/pending, and neither is
a sign-off limit. Global routing of run 31 ends with 1,364 gcells over the
router's reserve, all routed with no violation. Run 30, before the clock
tree was rebuilt, had 41, and a trial of run 31 with the SRAM clock
drivers left at their tree size had 1,170, so locking the clock cells
ahead of hold repair is the likely cause (congestion map
images/congestion_run31.png), which was not established. The core_clk skew
at SS is 58.8 ps against the aim of 41.7 ps, half of the bound of 83.3 ps.

The extra bench runs in coverage and mutants but does not count at a
release. Two mutants survive in the sign-off's sample (28 of 30 caught): a
clock gate's test enable inverted, as in release 1.1, and the reset term
of a context clock gate's enable stuck at 0, whose reasons are given in the
block specification, section 8.2. The equivalence checker of the team's
tools is run on the placed netlist in CI and was not run on the routed
netlist, which the sign-off command's equiv and rtl checks prove.
