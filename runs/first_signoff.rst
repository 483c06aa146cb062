..
   ============================================================================
   first_signoff.rst
   First full sign-off run on the routed layout
   ============================================================================

=====================
 First full sign-off
=====================

Run 14 took the frozen RTL (commit b154865) on the outline derived from it
(commit 8f36330) from synthesis to the merged GDS with ``make final``, and
then ran ``make signoff SIGNOFF_ARGS=--record``: the sign-off command in
full, both modes (func and shift), at SS and FF for timing and at TT for
power and IR drop, followed by the project's own checks. The design is
flat, so there is no hierarchy to time flat. The sign-off command passed
every check it ran, and runs/signoff.csv holds its figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 682 s
   PASS  slack        36 of 36 items passed, 687 s
   PASS  corners      11 of 11 items passed, 687 s
   PASS  power        4 of 4 items passed, 1061 s
   PASS  clocks       16 of 16 items passed, 1371 s
   PASS  routing      6 of 6 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1509 s
   PASS  gatesim      24 of 24 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  mutants      2 of 2 items passed, 2092 s
   SIGNOFF PASS rs_encoder: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The checks that were not applicable are: frozen (no ECO yet), antenna (the
kit has no antenna rules), rebuilt (no committed view is compared), levels
(no hardened partition), faults (no project fault is listed) and record
(this run wrote the figures). Two notes of the run matter: the SRAM is a
black box taken as its LEF pins in the GDS and LVS, since the kit has no
layout of it, and paths through the SRAM are estimates, since its timing
view is typical only. LVS traces the GDS's metal and vias to the cells'
pins, because the kit has no LVS deck.

The own checks ran after it.

.. code-block:: text

   pass  scan-shift       3 s  scan shift: 8 chains, 3532 cycles
   pass  reset-x          0 s  reset X: rtl | netlist
   pass  slvt             3 s  slvt: 8.4 % SLVT (limit 25 %)
   pass  utilization      8 s  utilization: 50.0 % at the floorplan (target 50 %
                               within 2.0 points), 62.1 % on the layout
   pass  clock-tree       0 s  clock tree: skew core_clk 91.7 ps at 11_drt SS
                               (bound 93.8), ring_clk 24.1 ps at 11_drt SS
   pass  bank-latency     6 s  bank latency: 4 to 5 flops, 5 to 6 cycles (limit 7)
   pass  slices           2 s  slices: 6656 of 6656 registers in place
   own-checks: 7 passed, 0 failed

The clock arrivals at the registers, from the router's reports after the
tree (9_cts) and after routing (11_drt), are listed below in ps.

======== ======== ====== ======== ======== ====== ======
Stage    Clock    Corner Earliest Latest   Skew   Bound
======== ======== ====== ======== ======== ====== ======
9_cts    core_clk SS     245.7    331.7    86.0   93.8
9_cts    core_clk FF     150.8    216.9    66.2   93.8
11_drt   core_clk SS     242.6    334.4    91.7   93.8
11_drt   core_clk FF     156.2    211.8    55.6   93.8
11_drt   ring_clk SS     114.6    138.6    24.1   1000
11_drt   ring_clk FF     68.8     84.0     15.2   1000
======== ======== ====== ======== ======== ====== ======

The main figures are listed below.

============================== ==================================
Figure                         Run 14
============================== ==================================
setup slack, worst mode/corner +20.0 ps
hold slack, worst mode/corner  +7.7 ps
static IR drop, VDD / VSS      1.46% / 1.56% (limit 2.5%)
power at TT, workload bench    86.8 mW, SRAMs at 5 mW each
router violations              0
global route over the reserve  844 tracks, all with free tracks
standard cell area, routed     11,658.9 um2
wire length                    1,113 mm
synthesized cells              64,578
sustained 32+8 throughput      1.1903 cycles per beat
============================== ==================================

The IR drop is fed at the 264 crossings of the M7 straps with the top's M8
straps that the integration notes assume, and takes each SRAM at 5 mW, an
estimate. Figures that include the SRAM's timing rest on its typical-only
view and are estimates too.

Open: the core_clk skew at SS (91.7 ps) is within 2.1 ps of its bound,
and global routing still leaves tracks over the router's reserve, which
detailed routing absorbs. Neither is a sign-off limit.
