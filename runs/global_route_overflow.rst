..
   ============================================================================
   global_route_overflow.rst
   Global routing overflow of the frozen outline
   ============================================================================

=========================
 Global routing overflow
=========================

Run 14, the first full sign-off, ended global routing with 844 gcells over
the router's reserve, against 102 in run 11 and 266 in run 13. All of them
lie on edges with free tracks, and detailed routing closed with no
violation, but the reserve is what the detailed router is meant to keep.
Four trials were judged at global route from run 14's layout, one change
each, and the rebuilt clock tree of run 15 (clock_tree_skew.rst) was judged
with and without the one trial that helped.

Cause
=====

The map of run 14 (images/congestion_run14.png) shows two groups. One
column of gcells runs the full height of the die at x = 117 to 121 um,
along the pin edge of banks 2 and 6, over the banks as well as across the
band. The rest lies in the band at x = 105 to 121 um, left of the mouth of
the second channel, and in the columns of a few M5 straps further left.
Nearly all are horizontal. The band carries every bank bus from the
channels to the lane columns, and in run 14 also the wires of part of unit
1's lanes and of its twiddle unit, which the placer put in the lower arm.
Over an SRAM, M1 to M4 are obstructed and M6 is the only horizontal layer,
so a gcell there holds about 8 tracks, and the column's gcells over the
banks are listed with capacities of 8. Why the column forms at banks 2 and
6 only, and why it reaches the die's top and bottom edges there, was not
established. Routes that leave the second channel on M6 over the banks to
avoid the band would explain the part over the banks, but no route was
traced to show it.

From run 13 to run 14 only the outline changed, by 21.8 um2 of cell area
(commit 8f36330), and the overflow went from 266 to 844. The trials below
moved it as far with changes as small, so the figure measures how close the
band is to its reserve more than any single cause.

Trials
======

The trials and their results at global route are listed below, as gcells
over the reserve after the first route and after the repair route. Runs 16
to 18 were made from scratch in copies of the layout scripts at commit
3ed6b86, and run 19 at commit 3e07c42.

=== ===================================== =========== =========== ==================================
Run Change                                First route After       Timing and verdict
                                                      repair
=== ===================================== =========== =========== ==================================
14  none                                  591         844         setup -19.5 ps at global route,
                                                                  +12.9 ps routed
16  core M5 straps 21.6 um apart in place 1,762       3,138       wire length +4.0%, rejected
    of 10.8 um, half the via stacks
17  routability-driven global placement   1,370       1,318       setup -229 ps at global route,
    with the router's reserve                                     rejected
18  lane and twiddle logic of both units  20,000,     not run     placement -490 ps, -227 ps after
    held in the band by a region          the report              repair, rejected
                                          limit
19  both bank rows 0.162 um right of the  497         700         +7.1 ps setup, +9.3 ps hold
    arm's centre                                                  routed, 0 violations
15  rebuilt core_clk tree                 169         195         +10.7 ps setup, +12.7 ps hold
                                                                  routed, 0 violations, kept
15, rebuilt tree and the shift of run 19  289         347         setup -51.0 ps at global route,
19                                                                reverted
=== ===================================== =========== =========== ==================================

Halving the M5 straps gave the band few tracks (0.7% more on M3 and 0.5%
on M4 over the die) while the placement and repair that followed drew 4%
more wire. Routability-driven placement spread the band and lengthened the
lane paths. Holding the lane logic in the band filled it beyond what the
placer could spread, and both timing and routing failed.

Run 19 moved the pin edge of banks 2 and 6 off a boundary of the router's
0.57 um gcells, where it lay 16 nm inside, on the view that their pins fell
in gcells wholly inside the SRAM. The count fell from 844 to 700, but the
column over the banks' edge stayed, so it does not come from the pins'
gcells. With the rebuilt clock tree the shift gave
347 against 195 without it, so it was taken out again (commit 90a6115).

The rebuilt core_clk tree of run 15 copies each clock gate next to its
registers and no longer draws every branch from a root in the middle of
the band. It frees tracks in the band and shortens the wires that repair
buffers, and global routing ended with 195 gcells over the reserve, 113 of
them in the column over the pin edge of banks 2 and 6. That is the best
figure of the trials, and it stands in signoff/pending under
flow:global_route_overflow.

The closing sign-off, run 21, reproduced run 15's layout byte for byte and
with it the 195 gcells (images/congestion_run21.png). The column along the
pin edge of banks 2 and 6 holds 113 of them, and most of the rest lie in
the band at x = 76 and 105 to 121 um.
