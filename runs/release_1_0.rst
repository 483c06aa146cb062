..
   ============================================================================
   release_1_0.rst
   Release 1.0 sign-off run and hand-off views
   ============================================================================

===============
 Release 1.0
===============

Run 22 is the release run of rs_encoder 1.0. A clean clone of commit
e5185d2, with build/ empty, ran ``make signoff SIGNOFF_ARGS=--release``:
synthesis, the layout to the merged GDS, the sign-off command in full with
the release bars and without --record, and the project's own checks, and
then ``make views views-check`` on the same routed database. The final DEF
equals that of run 21 (and of run 15) byte for byte, and the record check
found every figure of runs/signoff.csv again.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  crossings    8 of 8 items passed, 350 s
   PASS  macros       7 of 7 items passed, 485 s
   PASS  rtl          6 of 6 items passed, 548 s
   PASS  bench        16 of 16 items passed, 648 s
   PASS  electrical   13 of 13 items passed, 675 s
   PASS  parasitics   3 of 3 items passed, 677 s
   PASS  slack        36 of 36 items passed, 679 s
   PASS  corners      11 of 11 items passed, 679 s
   PASS  power        4 of 4 items passed, 1094 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  exceptions   3 of 3 items passed, 1402 s
   PASS  clocks       16 of 16 items passed, 1402 s
   PASS  constrained  19 of 19 items passed, 1402 s
   PASS  sdc          23 of 23 items passed, 1403 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  gatesim      24 of 24 items passed, 1924 s
   PASS  mutants      2 of 2 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 2361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 126 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rs_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The checks that were not applicable are frozen (no ECO), antenna (the kit
has no antenna rules), rebuilt (no committed view is compared) and levels
(no hardened partition). The project's own checks after it:

.. code-block:: text

   pass  scan-shift       scan shift: 8 chains, 3532 cycles
   pass  reset-x          reset X: rtl | netlist
   pass  slvt             slvt: 9.4 % SLVT (limit 25 %)
   pass  utilization      utilization: 50.0 % at the floorplan, 61.3 % on the layout
   pass  clock-tree       clock tree: skew core_clk 65.4 ps at 11_drt SS (bound 93.8),
                          ring_clk 17.5 ps at 9_cts SS (bound 1000.0)
   pass  bank-latency     bank latency: 4 to 5 flops, 5 to 6 cycles (limit 7)
   pass  slices           slices: 6656 of 6656 registers in place, FIXED or FIRM
   own-checks: 7 passed, 0 failed

The figures of run 22 are listed below beside those recorded by run 21.

============================== ========================= =========================
Figure                         Run 21 (signoff.csv)      Run 22, release
============================== ========================= =========================
setup slack, worst             +17.85 ps                 +17.85 ps
hold slack, worst              +12.25 ps                 +12.25 ps
static IR drop, VDD / VSS      1.56% / 1.50%             1.56% / 1.50%
power at TT, workload          87.18 mW                  87.18 mW
standard cell area, routed     11,507.4 um2              11,507.4 um2
wire length                    1,094.5 mm                1,094.5 mm
die bounding box               261.63 x 163.62 um        261.63 x 163.62 um
sustained 32+8 throughput      1.1903 cycles per beat    1.1903 cycles per beat
mutants caught, all / control  29 of 30 / 20 of 20       29 of 30 / 20 of 20
============================== ========================= =========================

The goals of the limits passed as in run 21. The two items of the
project's own in signoff/pending stay open and are stated in the README
and the integration notes (section 9): 195 gcells over the router's reserve
after global routing, and a core_clk skew at SS of 65.4 ps against the aim
of 46.9 ps. Neither is a sign-off limit, and the release bars passed with
them listed.

Views
=====

``make views`` wrote every view from the run's 12_final.odb (sha256
37d8078c05ab) into build/rs_encoder/views/, and ``make views-check`` read
each back:

.. code-block:: text

   pass  lef read-back: build/rs_encoder/views/rs_encoder.lef matches build/rs_encoder/views/work/rs_encoder.def
   pass  liberty read-back: rs_encoder_ss.lib at slow, 18 port group slacks within 2.0 ps
   pass  liberty read-back: rs_encoder_ff.lib at fast, 18 port group slacks within 2.0 ps
   pass  sdc read-back: 651 slacks by path group and port agree in every scene
   pass  netlist read-back: rs_encoder.v matches the database
   pass  doc/integration_pins.rst matches the abstract
   views-check: 6 passed, 0 failed

The views are not committed. The clock insertion delays written with them
are those of the integration notes, section 3.2.

Tools
=====

The run used the versions that tools/README.rst lists for the team's tools,
with signoff 1.6d, OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69, Verilator 5.046
and KLayout 0.30.8.
