..
   ============================================================================
   first_detailed_route.rst
   First detailed routes and the first sign-off findings
   ============================================================================

=====================================
 First detailed route and sign-off
=====================================

With the banks upright in their facing pairs (turned_banks_detailed_route.rst),
the band between the bank rows still lacked horizontal tracks. The overflow
of run 10 lay in columns along the core M5 straps, 5.4 um apart. Each strap
takes a stack of vias from every M2 rail, and the pads of those stacks close
M2 and M4 tracks along it, in every row. With the M5 and M6 straps 10.8 um
apart, the pitch of the M7 straps, and a tenth of M4 to M7 kept back for the
detailed router in place of a quarter, global routing fell to about 100
gcell edges over the reserve, and detailed routing closed in 92 s.

.. code-block:: text

   [INFO GRT-9010] 102 gcell edges exceed the adjusted capacity by 102 tracks;
   all have free tracks.
   [INFO DRT-0199]   Number of violations = 33358.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 0.

The edges over the reserve still follow one strap column in the middle of
the band, where the buses of both channel pairs cross. Moving the straps
by 3.5 um only moved that column, and lowering the M2 reserve did not clear
it, so the flow now counts these edges in 10_grt_overflow.rpt and stops on
any violation that detailed routing leaves.

The first sign-off runs on these layouts, on run 11 in its scratch copy and
on run 12, found three faults of the project's own making, which runs 13 and
14 mend:

* The scan enable tree gave its nets the names of their buffers, so the
  routed netlist of run 11 could not be read (695 nets, commit 4ad0e6e,
  which run 12 has).
* 41 ports met logic with no buffer between them (port_buffers, runs 11
  and 12). The resize stage now runs buffer_ports (commit a28b700).
* The RTL reader made a memory of the bank write registers, which are
  written on eight gated clocks, and could not map it, so run 12's final
  netlist could not be compared with the RTL. The registers are now packed
  arrays (commit b154865), which froze the RTL and set the outline
  (commit 8f36330).

=============================== ========== ========== ==========
Figure                          Run 11     Run 12     Run 13
=============================== ========== ========== ==========
edges over the reserve          113        109        266
router violations               0          0          0
setup at SS, routed             +12.4 ps   +12.4 ps   +17.8 ps
hold at FF, routed              +3.8 ps    +3.8 ps    +7.0 ps
cells and SRAMs, routed         24,066 um2 24,066 um2 24,225 um2
=============================== ========== ========== ==========

Timing here is the flow's own, on wires extracted by the router's rules.
Run 12's sign-off run passed size, placement, structure, grid, design,
crossings, LVS, macros, equivalence with synthesis, parasitics, slack,
corners and coverage, failed port_buffers and could not run the RTL
comparison. It was stopped for run 14 before its bench, power, IR, routing
and DRC checks ended, so those were not read.
