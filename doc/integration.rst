..
   ============================================================================
   integration.rst
   Notes for placing the encoder in the DPU
   ============================================================================

==============================
 rs_encoder integration notes
==============================

The DPU carries two instances of rs_encoder, one for each 200 Gb/s port.
Both are the same netlist and the same layout, and the second is placed
mirrored. The block is hard, flat, and uses the metal layers M1 to M7. Its
ports, stream formats, registers and resets are specified in the interface
specification, and its outline and power grid are derived in the block
specification (section 6).


1 Placement
===========

The outline is an L whose bounding box is about 250 x 156 um until RTL
freeze fixes it from the measured cell area. The upper-right notch, 35% of
the width by 45% of the height, is left free for the key store of the
neighbouring inline crypto engine. The LEF gives the bounding box as its
size and the L as an obstruction on the overlap layer, so the notch can be
used by the top. The notch edges and the top edge of the upper arm carry no
pins.

The second instance is placed mirrored about the vertical axis (MY). Its
ingress pins are then on its right edge, its ring pins on the left edge of
its lower arm and its notch at the upper left. Egress stays on the bottom
edge in both instances.


2 Register ring
===============

The instances are addressed by their position on the ring, so neither needs
a strap or an identity of its own. A requester sends a request with hop
count h to reach the node h places downstream of it, and a response returns
with a hop count equal to the number of nodes it passed on the way back.
The example below is a ring that runs from the requester through instance
A, then instance B, and back to the requester.

=========== ==================== ===================================
Target      Hop in the request   Hop of the response at the requester
=========== ==================== ===================================
instance A  0                    1
instance B  1                    0
=========== ==================== ===================================

ring_out of each node drives ring_in of the next. Each ring port has a
budget of 5 ns outside the block, and the hold side is 0 ps against the
mean clock arrival, so the top must balance ring_clk between neighbouring
nodes and check the link between them with its own timing. A node adds one
ring_clk cycle of latency to every flit that passes it.


3 Clocks, resets and test
=========================

The clocks and resets that the top must provide are listed below.

=========== ============================================ =======================================
Signal      Functional mode                              Scan shift mode
=========== ============================================ =======================================
core_clk    1.0667 GHz (937.5 ps), one eighth of the     100 MHz
            LPDDR5X-8533 transfer rate
ring_clk    100 MHz, asynchronous to core_clk            100 MHz
core_rst_n  active low, asynchronous, at least 40 ns     as in the functional mode
ring_rst_n  active low, asynchronous, at least 40 ns     as in the functional mode
scan_en     held at 0                                    driven by the test controller
=========== ============================================ =======================================

Both clocks must run for the whole of either reset, and at power-up both
resets must be asserted together. Either reset can later be asserted alone
(interface specification, section 5). Each reset port has a set_max_delay
of 0.9375 ns to its synchronizers.

A core reset alone drops the parity still to be sent, so the egress stream
can stop in the middle of a column with no tlast. The sink must be reset
with the encoder's core domain, or must drop a partly received stripe when
the next parity beat carries tuser 0 of a new column and software reports
the reset.

The block has 8 scan chains. Chains 0 to 6 are clocked by core_clk and
chain 7 by ring_clk, and every chain inverts once for each flop, because
the ASAP7 scan flop has only an inverted output. The chain lengths and their
order are in the final netlist.


4 Power
=======

VDD and VSS are vertical M7 straps that serve as the block's power pins, and
the block's grid stops at M7. The top's M8 and M9 mesh must land on those
straps. The block's IR analysis assumes horizontal M8 straps of each rail at
a pitch of 25 um over the block, two straps of each rail per 50 um bump
pitch, with a via stack at every crossing of an M7 strap of the same rail.
Measured from the block's origin, the VDD straps stand at y = 6.25 um plus
multiples of 25 um and the VSS straps at y = 18.75 um plus multiples of
25 um, which gives 144 VDD and 120 VSS crossings. The top must meet that
pitch, or a denser one, over both instances.

The block holds its static IR drop within 2.5% per rail, counted from those
crossings to the cells. The drop in the top's own mesh down to the crossings
adds to it, so the top must keep that drop within its own share of the
DPU's budget. Each SRAM is taken at 5 mW in the analysis, an estimate until
a characterized SRAM model is available. M8 and M9 over the block carry only
the top's power.


5 Hand-off views
================

The Makefile builds the views below from the signed-off routed database.
Figures that rest on the typical-only SRAM model are marked as estimates in
the run records.

=========== =================================================================
View        Content
=========== =================================================================
GDS         full layout with the standard cells merged, the SRAMs as empty
            cells (the kit has no layout of them)
LEF         abstract with the L outline, pins, M7 power pins and
            obstructions on M1 to M7
Liberty SS  timing model of the func mode at SS, 0.63 V, 100 C
Liberty FF  timing model of the func mode at FF, 0.77 V, 0 C
netlist     final Verilog netlist with scan chains stitched, without tap
            and filler cells
SPEF        parasitics extracted from the routed layout, one file for both
            corners, because the platform's extraction rules hold one model
SDC         the block's constraints for the modes func and shift, as the
            router writes them, with each port budget referred to a named
            register clock pin and the crossing registers listed by name
=========== =================================================================

The LEF gives the L as a polygon on the overlap layer and leaves the notch
free on every layer. The ASAP7 technology LEF does not define the overlap
layer, so the top's technology LEF must add it, or readers skip the outline
with a warning.
