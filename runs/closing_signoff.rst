..
   ============================================================================
   closing_signoff.rst
   Closing sign-off of the rebuilt clock tree
   ============================================================================

=====================
 Closing sign-off
=====================

Run 21 is the closing sign-off of the frozen RTL on the frozen outline. A
clean clone of commit a91e56d, with build/ empty, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout to the merged
GDS, the sign-off command in full in both modes, and the project's own
checks. Its layout is that of run 15, the rebuilt core_clk tree
(clock_tree_skew.rst): the final DEF of run 21 equals run 15's byte for
byte. The sign-off command passed every check it ran and wrote
runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 263 s
   PASS  bench        16 of 16 items passed, 371 s
   PASS  macros       7 of 7 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 597 s
   PASS  parasitics   3 of 3 items passed, 662 s
   PASS  electrical   13 of 13 items passed, 662 s
   PASS  slack        36 of 36 items passed, 664 s
   PASS  corners      11 of 11 items passed, 665 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  power        4 of 4 items passed, 1464 s
   PASS  constrained  19 of 19 items passed, 1573 s
   PASS  clocks       16 of 16 items passed, 1573 s
   PASS  exceptions   3 of 3 items passed, 1574 s
   PASS  sdc          23 of 23 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  gatesim      24 of 24 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 2367 s
   PASS  mutants      2 of 2 items passed, 2399 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 130 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rs_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The checks that were not applicable are frozen (no ECO), antenna (the kit
has no antenna rules), rebuilt (no committed view is compared), levels (no
hardened partition) and record (this run wrote the figures). The faults
check planted the three faults of this design (shared bank map, late bank
write, unsynchronized register request) and each failed its check. The
notes of run 14 stand: the SRAM is a black box taken as its LEF pins in
the GDS and LVS, LVS traces metal and vias to the cells' pins since the kit
has no LVS deck, and paths through the SRAM rest on its typical-only view.

Run 20, the same command on commit 2ba593a, failed gatesim alone (12 of 24
items). From one of the random start states every test of the final
netlist stopped on a parity beat at the second core_clk edge, while the
power-on reset was still passing the synchronizer. The interface notes
leave the outputs free until then (section 5.1), so the fault was the
testbench's: its scoreboard counted beats before the reset had taken
effect, while its own port checks allow four edges. The scoreboard now
ignores a beat sampled before the reset has held for four edges (commit
46218eb), and run 21 passed gatesim 24 of 24 on the same netlist.

The project's own checks after the sign-off command gave:

.. code-block:: text

   pass  scan-shift       scan shift: 8 chains, 3532 cycles
   pass  reset-x          reset X: rtl | netlist
   pass  slvt             slvt: 9.4 % SLVT (limit 25 %)
   pass  utilization      utilization: 50.0 % at the floorplan (target 50 % within 2.0 points),
                          61.3 % on the layout, free area 18786 um2
   pass  clock-tree       clock tree: skew core_clk 65.4 ps at 11_drt SS (bound 93.8),
                          ring_clk 17.5 ps at 9_cts SS (bound 1000.0)
   pass  bank-latency     bank latency: 4 to 5 flops, 5 to 6 cycles (limit 7)
   pass  slices           slices: 6656 of 6656 registers in place, FIXED or FIRM
   own-checks: 7 passed, 0 failed

The main figures of run 21 are listed below beside those of run 14.

============================== ========================= =========================
Figure                         Run 14                    Run 21
============================== ========================= =========================
setup slack, worst             +20.0 ps                  +17.9 ps (func, SS)
hold slack, worst              +7.7 ps                   +12.3 ps (FF)
static IR drop, VDD / VSS      1.46% / 1.56%             1.56% / 1.50% (limit 2.5%)
power at TT, workload          86.8 mW                   87.2 mW
core_clk skew, SS / FF         91.7 / 55.6 ps            65.4 / 43.4 ps
global route over the reserve  844 gcells                195 gcells
router and DRC violations      0                         0
standard cell area, routed     11,658.9 um2              11,507.4 um2
wire length                    1,113 mm                  1,094 mm
die bounding box               261.63 x 163.62 um        261.63 x 163.62 um
sustained 32+8 throughput      1.1903 cycles per beat    1.1903 cycles per beat
mutants caught, all / control  28 of 30 / 20 of 20 *     29 of 30 / 20 of 20
============================== ========================= =========================

The mutants figure marked \* is that of commit 3ed6b86, on the same RTL,
from the record mutants_and_faults.rst. The goals of the limits passed: die area 42,808 um2 of its bounding box
(at most 42,808.0), width 261.63 um (at most 261.64), height 163.62 um (at
most 163.63) and 1.1903 cycles per beat (at most 1.35). The notch is held
by the floorplan check, which passed in the layout stage.

Two items stay open in signoff/pending, under keys of the project's own,
and neither is a sign-off limit. Global routing ends with 195 gcells over
the router's reserve, all with free tracks (global_route_overflow.rst), and
the core_clk skew at SS is 65.4 ps against the aim of half the bound, 46.9
ps (clock_tree_skew.rst). Mutant 7, the test enable of one clock gate
inverted, survives: it changes no port and no SRAM pin, and the gated-clock
assertion that would catch it is left out of the mutants check, which reads
the RTL without assertions (mutants_and_faults.rst). The worst paths of
run 21 by class are in worst_paths.rst.
