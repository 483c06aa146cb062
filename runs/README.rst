..
   ============================================================================
   README.rst
   Table of the implementation runs
   ============================================================================

==================
 rs_encoder runs
==================

Each run below decided something and has a record of its own in this folder.
Timing is at SS (0.63 V, 100 C) with the functional constraints, 5% derates
and 3% setup uncertainty. Up to detailed placement the clocks are ideal and
the wires are estimated from placement, so the figures are not sign-off
figures. Areas are of standard cells and SRAMs together, as synthesized for
runs 1 and 2 and as placed for runs 3 to 5.

=== ========= ============================ ========== ============ ========= ========== ======== ============
Run Commit    Stage reached                WNS (ps)   TNS (ps)     Hold (ps) Overflow   DRC      Area (um2)
=== ========= ============================ ========== ============ ========= ========== ======== ============
1   703b451   synthesis                    -999.8     -308,127.5   not run   not run    no       20,984.4
2   542ca96   synthesis (scheduler alone)  -50.1      not read     not run   not run    no       939.1
3   542ca96   global placement             -304.4     -15,642.9    +16.9     not run    no       22,912
4   be2436e   global placement             -46.9      -507.4       not read  not run    no       23,060.4
5   77fe73c   placement repair             0.0        0.0          +3.5      not run    no       23,786.0
6   7a3943c   global route, stopped        +23.9      0.0          +15.0     278,136    no       not read
7   1827940   global route, stopped        +15.7      0.0          +14.7     35,576     no       23,286
8   1827940   global route, turned banks   +10.6      0.0          +14.9     2,997      no       not read
9   ed06231   detailed route, turned,      +18.0      0.0          +9.1      4          102,676  23,910
              stopped
10  ed06231   detailed route, stopped      +15.7      0.0          +14.7     2,565      58,736   not read
11  ed06231   detailed route               +12.4      0.0          +3.8      102        0        24,066
12  a0901d5   sign-off run, stopped        +12.4      0.0          +3.8      102        0        24,066
13  a28b700   detailed route               +17.8      0.0          +7.0      177        0        24,225
14  8f36330   GDS and full sign-off        +12.9      0.0          +8.5      844        0        24,167
15  ddbc37c   detailed route, clock tree   +10.7      0.0          +12.7     195        0        24,016
16  3ed6b86   global route, M5 straps      not read   not read     not read  3,138      no       not read
              21.6 um apart, stopped
17  3ed6b86   global route, routability-   -229.2     -18,597.6    -17.6     1,318      no       24,325
              driven placement, stopped
18  3ed6b86   global route, lane logic in  -226.8     -21,524.3    not read  20,000     no       not read
              a region, stopped
19  3e07c42   detailed route, bank rows    +7.1       0.0          +9.3      700        0        24,081
              shifted
20  2ba593a   GDS and full sign-off,       +10.7      0.0          +12.7     195        0        24,016
              stopped on gatesim
21  a91e56d   GDS and full sign-off        +10.7      0.0          +12.7     195        0        24,016
22  e5185d2   release sign-off and views   +10.7      0.0          +12.7     195        0        24,016
23  0136270   ECO trials, full sign-off of +7.4       0.0          +12.7     195        0        24,092
              the ECO stopped
24  80b8bb9   sign-off of release 1.0 and  +7.5       0.0          +12.7     195        0        24,093
              of the ECO, recorded
25  35650c9   release sign-off of both     +7.5       0.0          +12.7     195        0        24,093
              layouts and views
26  c189672   trial at 833.3 ps,           -34.0      -2,850.0     -0.1      none       none     23,440
              placement repair
27  b1adab7   scheduler change at          +30.1      0.0          +14.4     none       none     24,049
              833.3 ps, clock tree
28  74d0fbf   scheduler change merged      +26.1      0.0          +13.4     none       none     24,468
              with main, clock tree
29  1a5992c   GDS, sign-off at 937.5 ps    -61.5      -3,763.5     +11.4     63         0        24,367
              (datapath change)
30  76af3c3   GDS at 833.3 ps (scheduler   -1.1       -1.1         +9.9      41         0        not kept
              and datapath changes)
31  706090e   GDS with the release 2.0     +35.8      0.0          +8.6      1,364      0        24,278
              clock tree
32  706090e   sign-off of both grades,     +35.8      0.0          +8.6      1,364      0        24,278
              recorded
33  6e16832   release run, faults failed   +35.8      0.0          +8.6      1,364      0        24,278
              on a full disk
34  4756738   release sign-off of both     +35.8      0.0          +8.6      1,364      0        24,278
              grades and views
35  4756738   release 2.0 rebuilt from a   +35.8      0.0          +8.6      1,364      0        24,278
              clean clone, sign-off of
              both grades
36  4756738   power and IR drop over the   +35.8      0.0          +8.6      1,364      0        24,278
              stripes of run 35's layout
37  d2aa4a0   GDS with the clock gates of  +22.1      0.0          +11.0     19         0        24,528
              release 2.1, sign-off power
38  4211957   power recovery trials on     +35.5      0.0          +11.9     1,364      0        24,143
              run 35's routed database
39  e0e4164   sizing at the end of the     +25.0      0.0          +10.2     29         0        24,295
              tree stage, detailed route
40  4211957   GDS with the recovery        +35.5      0.0          +11.9     1,364      0        24,143
              stage, sign-off power and
              slack of both grades
41  1d90bfa   GDS with the release 2.1     +31.7      0.0          +12.1     585        0        24,057
              tree and hold repair
42  869b0f2   GDS with the clock gates,    +36.2      0.0          +13.0     1,324      0        not read
              recovery and part of the
              tree change, sign-off power
43  5b93689   GDS of release 2.1, sign-    +36.6      0.0          +14.1     832        0        24,203
              off of both grades with
              --record
44  5b93689   power and IR drop over the   +36.6      0.0          +14.1     832        0        24,203
              stripes of run 43's layout
45  5b93689   release run from a clean     +36.6      0.0          +14.1     832        0        24,203
              clone, sign-off of both
              grades and views
46  6d3fced   detailed route, SRAM read    +25.7      0.0          +9.0      55         0        24,352
              nets on M4 to M7
47  d2c8152   detailed route, read nets on +17.2      0.0          +7.9      1,086      0        24,373
              M4 to M7, no scan_out[7]
              port buffer
48  39714f8   detailed route, no           +13.9      0.0          +11.9     1,080      0        24,317
              scan_out[7] port buffer
49  31b8647   recovery stage with spares   +5.2       0.0          +12.8     592        0        24,282
              and read nets on M4 to M7,
              under the 35 ps floor
50  b00606d   release 2.2's layout, full   +41.3      0.0          +12.7     457        0        24,293
              sign-off of both grades,
              --record
51  f513894   release 2.2.1 ECO on run     -260.5     -10,523.1    +12.7     none       0        24,293
              50's layout, not closed
52  aea8497   release 2.2.1 ECO, deferred  -4.4       -8.6         +12.7     none       0        24,293
              clear alone, M5 kept, masks
              V1 to M4 only
56  008b4ef   release run from a clean     +41.3      0.0          +12.7     457        0        24,293
              clone, sign-off of releases
              2.2 and 2.2.1 and views
57  008b4ef   recovery stage, read nets on +6.4       0.0          +12.9     574        0        24,298
              M3 to M7, under the 35 ps
              floor
58  008b4ef   recovery stage, read nets'   +9.1       0.0          +12.2     592        0        24,288
              range in global routing
              alone, under the floor
59  be92cd4   recovery stage, counter      +18.4      0.0          +12.5     465        0        not read
              repair, under the floor
60  be92cd4   recovery stage with the hold +28.6      0.0          +11.3     465        0        not read
              buffer round of e3bc6c3
              alone, under the floor
61  e3bc6c3   recovery stage, sign-off of  +36.2      0.0          +11.3     465        0        24,225
              both grades, VSS drop over
              at 833.3 ps
62  c54a1e4   recovery stage with the row- +33.6      0.0          +13.1     16         0        not read
              end M5 pairs alone, under
              the floor
63  c54a1e4   recovery stage, last repair  +34.8      0.0          +13.0     16         0        not read
              buffering at 35 ps, under
              the floor
64  c54a1e4   release 2.3's layout         +35.5      0.0          +13.1     16         0        24,280
65  51bd36c   release 2.3's full sign-off  +35.5      0.0          +13.1     16         0        24,280
              from a clean clone, --record
66  4d8380f   release 2.2.1's ECO from a   none       none         none      none       0        24,293
              clean clone, frozen check
67  9b48448   release 2.3's release run    +35.5      0.0          +13.1     16         0        24,280
              from a clean clone,
              --release, views
68  9b48448   power and drop over the      none       none         none      none       0        24,280
              stripes on run 67's layout
=== ========= ============================ ========== ============ ========= ========== ======== ============

Runs 1 and 2 give the synthesis estimate, which counts wires by fan-out and
leaves buffering to the layout. Runs 3 to 5 give the placed timing that the
layout's reports print. Runs 6 and 7 give the timing after the clock trees
(propagated clocks, setup at SS and hold at FF) and the total overflow of
global routing, which stopped the flow. Run 7's area is that of the
placement repair. Runs 8 to 10 were trials in scratch copies of the layout
scripts on the commit named. From run 9 on, the timing is the flow's own
after detailed routing on extracted wires (run 10 after the trees, since it
was stopped), the overflow is the tracks over the router's reserve at the
first global route, the DRC count is the detailed router's violations left
(run 10 after four rounds), and the area is the routed design's. From run
14 on, the overflow is the count of gcells over the reserve after the
repair route, as 10_grt_overflow.rpt gives it (run 18: after the first
route, where the report stops at 20,000), and runs 16 to 18 give the timing
at global route (run 18 after placement repair). Run 14 is
the first full sign-off, whose own figures were setup +20.0 ps and hold
+7.7 ps. Run 15 rebuilt the clock trees. Runs 20 and 21 give the flow's
timing after detailed routing, and run 21's sign-off figures were setup
+17.9 ps and hold +12.3 ps. Run 22, the release
run, repeated them. Runs 23 to 25 give the flow's timing of the release 1.1
ECO after its incremental detailed route, on the flow's own extraction, and
the area of the ECO's routed design. The ECO routes globally only the nets
that it touched, so the overflow is release 1.0's. Run 24's sign-off
figures of both configurations were those of signoff.csv at release 1.1. Run 26 is
the placed trial of release 2.0 at 833.3 ps (trial_1200.rst), with ideal
clocks and placement parasitics, hold at FF before the clock trees, and
the area of the whole design with the SRAMs from the resize stage. Run 27
is the release 2.0 scheduler change at 833.3 ps (scheduler_2_0_timing.rst),
timed after the clock trees on propagated clocks with placement
parasitics, with the area of the clock tree stage. Run 28 is the same on
the merge with main's datapath change. Runs 29 to 31 give the flow's timing at 833.3 ps
after detailed routing on its own extraction, setup at SS and hold at FF,
and the overflow after the repair route. Run 29's sign-off at 937.5 ps
passed every check but record, whose figures had moved with the design.
Run 31 has the release 2.0 clock tree (clock_tree_2_0.rst). Runs 32 to 34 sign off run
31's layout, rebuilt byte for byte from a clean clone in runs 33 and 34,
and give the flow's figures of that layout. Run 32's sign-off figures of
both grades are those now in signoff.csv. Runs 38 to 40 give the flow's timing at
833.3 ps after its recovery stage (run 39 after detailed routing, with no
recovery stage), on the flow's own extraction, and run 38 that of its kept
trial. Run 40's sign-off figures were setup +48.5 ps and hold +13.0 ps at
833.3 ps and +124.9 and +13.0 ps at 937.5 ps. Run 41 rebuilt release 2.0's
placement with the release 2.1 clock tree, hold repair and first global
route (clock_tree_2_1.rst), and gives the flow's figures as runs 29 to 31
do. Runs 42 and 43 give the flow's figures after the recovery stage. Runs 46
to 48 give the flow's figures after detailed routing, as runs 29 to 31 do,
on release 2.1's placement, and runs 49 and 50 after the recovery stage.
Runs 51 and 52 give the timing of the ECO's final stage on the flow's own
extraction. The ECO routes only the nets that it touched, so it has no
overflow of its own, and its area is release 2.2's. Run 53 signed off run
52's ECO layout again, with the crossing bound on the counters' clock gate
enables, and its figures are those of signoff.csv for the ECO
configurations. Run 54 ran the power and ir checks over the stripes of run
50's layout (release_2_2.rst), and run 55 the exceptions check of both ECO
configurations after the reason comments were added (eco_2_2_1.rst).
Run 56, the release run of releases 2.2 and 2.2.1, rebuilt run 50's
layout and run 52's ECO byte for byte, so its flow figures are run 50's;
its sign-off figures equal those of signoff.csv (release_2_2.rst,
section 5). Runs 57 and 58 give the flow's figures after the recovery stage,
as runs 49 and 50 do, from scratch copies of the layout scripts on run
50's tree stage (long_nets_2_2.rst, section 7). Runs 59 to 64 give the
flow's figures after the recovery stage, as runs 49 and 50 do; runs 60, 62
and 63 ran on the named commit with the one change that the record names,
in a build folder of their own (build/run62 for runs 62 to 64), and run 64
is byte for byte the layout that runs 65 and 67 rebuilt from clean clones
(12_final.odb, sha256 a132d8fbf5c7). Run 66 rebuilt releases 2.2 and 2.2.1 byte for byte
from a clean clone of 4d8380f and ran the frozen check of the ECO alone.

The records are:

* run 1 and 2: first_synthesis.rst
* run 3 and 4: first_placement.rst
* run 5: placement_repair.rst
* runs 6 and 7: first_global_route.rst
* run 8: rotated_banks_study.rst
* runs 9 and 10: turned_banks_detailed_route.rst
* runs 11 to 14: first_detailed_route.rst, and for run 14 first_signoff.rst
* worst paths by class of a sign-off run: written by ``make worst-paths``,
  now those of run 32
* run 15: clock_tree_skew.rst
* runs 16 to 19, and the overflow of run 15: global_route_overflow.rst
* runs 20 and 21: closing_signoff.rst
* run 22, release 1.0: release_1_0.rst
* runs 23 to 25, the release 1.1 ECO: release_1_1_eco.rst, and for the
  ECO layout's sign-off timing worst_paths_eco.rst
* run 26, the release 2.0 trial at placement: trial_1200.rst
* runs 27 and 28, the release 2.0 scheduler change: scheduler_2_0_timing.rst
* the release 2.0 clock tree, trials on run 29's netlist: clock_tree_2_0.rst
* runs 29 to 34, release 2.0: release_2_0.rst, and for run 32's sign-off
  timing worst_paths.rst (937.5 ps) and worst_paths_1200.rst (833.3 ps)
* runs 35 to 37 and 42 to 45, the power breakdown and release 2.1:
  power_2_1.rst
* runs 38 to 40, the power estimate and the recovery stage:
  power_recovery.rst
* run 41 and the trials on release 2.0's placement, the release 2.1 clock
  tree, hold buffers and overflow: clock_tree_2_1.rst
* runs 46 to 48, the SRAM read nets on M4 to M7 and the one-buffer pairs
  with and without them, and runs 49, 57 and 58, three forms of the range
  with the spares: long_nets_2_2.rst
* run 50, release 2.2's layout with spares and its sign-off, run 54,
  its power over the stripes, and run 56, the release run of releases
  2.2 and 2.2.1: release_2_2.rst
* runs 51 to 53 and 55, the release 2.2.1 ECO: eco_2_2_1.rst, and run 66,
  its frozen check again: release_2_3.rst
* runs 59 to 65, 67 and 68, release 2.3's counter repair, layout,
  sign-off, release run and power over the stripes: release_2_3.rst

The record mutants_and_faults.rst follows the sign-off command's mutants
and faults checks on the frozen RTL, which needed no layout run.

The pictures in images/ are drawn from a run's layout and reports by the
targets named in the table below, and each carries the run in its name.

========================== ============================================ ==========================================
Picture                    Content                                      Drawn from, by
========================== ============================================ ==========================================
route_run14.png            routed layout of run 14 with signal wiring   final.def, ``make route-picture``
congestion_run14_first.png gcells listed after the first global route   10_grt_congestion_first.rpt, 10_grt.def,
                           of run 14, by tracks used over capacity      ``make congestion-map RUN=14``
congestion_run14.png       gcells listed after the repair route of run  10_grt_congestion.rpt, 10_grt.def,
                           14, by tracks used over capacity             ``make congestion-map RUN=14``
route_run21.png            routed layout of run 21 with signal wiring   final.def, ``make route-picture``
congestion_run21_first.png gcells listed after the first global route   10_grt_congestion_first.rpt, 10_grt.def,
                           of run 21, by tracks used over capacity      ``make congestion-map RUN=21``
congestion_run21.png       gcells listed after the repair route of run  10_grt_congestion.rpt, 10_grt.def,
                           21, by tracks used over capacity             ``make congestion-map RUN=21``
route_run43.png            routed layout of run 43 with signal wiring   final.def, ``make route-picture``
route_run50.png            routed layout of run 50                      build/rs_encoder/layout/final.png,
                                                                        ``make final``
route_run51.png            spliced ECO layout of run 51                 build/eco/layout/final.png,
                                                                        ``make eco-layout``
route_run52.png            spliced ECO layout of run 52                 build/eco/layout/final.png,
                                                                        ``make eco-layout``
congestion_run43.png       gcells listed after the repair route of run  10_grt_congestion.rpt, 10_grt.def,
                           43, by tracks used over capacity             ``make congestion-map RUN=43``
congestion_run41_first.png gcells listed after the first global route   10_grt_congestion_first.rpt, 10_grt.def,
                           of run 41, by tracks used over capacity      ``make congestion-map RUN=41``
congestion_run41.png       gcells listed after the repair route of run  10_grt_congestion.rpt, 10_grt.def,
                           41, by tracks used over capacity             ``make congestion-map RUN=41``
========================== ============================================ ==========================================

The report after the repair route of run 14 lists 844 gcells, 646 of them
in the band between the bank rows and 198 over the banks. 418 lie in one
column at x = 114 to 121 um, along the pin edges of banks 2 and 6, and 281
more at x = 105 to 114 um. The first route's report lists 591 gcells in the
same columns. Three of those use fewer tracks in all than their capacity
and nine exactly as many, and are listed for the tracks over on part of the
gcell. The router lists only gcells with tracks over the capacity left
after its reserve, so the maps leave the other gcells blank and do not show
their usage.
