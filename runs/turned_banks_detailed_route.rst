..
   ============================================================================
   turned_banks_detailed_route.rst
   Detailed routing of the turned banks, and why they stay upright
   ============================================================================

==========================================
 Detailed routing of the turned banks
==========================================

The turned-bank floorplan of the earlier study (rotated_banks_study.rst) was
taken to detailed routing (run 9) in scratch copies of the layout scripts on
commit ed06231, on an
outline derived anew at 50% of the free area (die 256.986 x 160.650 um,
notch 89.964 x 72.360 um, band 84.0 um), with the routing reserve lowered
to a tenth on M4 to M7. Global routing left 4 tracks over the reserve, on
gcell edges that all had free tracks. Detailed routing then failed in two ways.

First, no access point was found for the 2,605 signal pins of the five
lower banks (R270 and MYR90), whose pin centres stood on M5 tracks but off
the M4 tracks:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_bank\[3\].u_bank.u_sram/rd_out[0]
   (fakeram7_64x256). 2605 pins have none ... 2605 pins of blocks lie on no
   track of their layer (place_macro puts them on tracks), or fixed metal
   shuts them in.

With every bank moved by under half a pitch so that its pin centres lie on
both an M4 and an M5 track, every pin had access, and the route ran. It did
not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43116.
   [INFO DRT-0199]   Number of violations = 24060.
   [WARNING DRT-9910] 102676 violations are left after 6 rounds; this call
   does not close the route.

============================== ==========
Violation (final count)         Count
============================== ==========
end-of-line keep-out            71,328
short                           8,323
end-of-line spacing             8,253
metal spacing                   6,364
rectangle only                  4,168
cut spacing (V4)                4,164
other                           78
total                           102,676
on M4 / on V4                   98,379 / 4,149
============================== ==========

The violations sit on the banks' pin edges. Turned, each signal pin is a
24 x 36 nm stub of M4 across the wire direction, so it can only be reached
by a V4 via to M5 inside the stub. Neighbouring pins stand 48 nm apart, so
their cuts break the V4 spacing and their M4 enclosures break the
end-of-line rules, and the stub is too short to stagger them. The count of
rectangle-only markers equals the number of routed SRAM pins (4,168).
Upright, the same pins are reached by M4 wires along their own tracks
without a via, so the turned floorplan cannot be routed clean and is
dropped. The banks stay upright in facing pairs with pin channels.

The same run with upright banks, the original outline and the lower
routing reserve on M4 to M7 was then taken through detailed routing (run
10), and with thinner core straps on M5 and M6 (run 11). Run 11 routed with
no violation, which set the grid change that the first detailed route
record describes.

============================== ================ ================ ================
Figure                         Turned, run 9    Upright, run 10  Upright, run 11
============================== ================ ================ ================
M5 and M6 core strap pitch     5.4 um           5.4 um           10.8 um
global route overflow          4                2,565            102
die above 100% of easy fill    14%              30%              25%
violations after 4 rounds      24,548           58,736           89
detailed route result          102,676 left     stopped          0 after 11
============================== ================ ================ ================

Not done: the turned floorplan was not taken past detailed routing, and run
10 was stopped after four rounds once run 11 had routed clean.
