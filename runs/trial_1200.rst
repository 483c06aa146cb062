..
   ============================================================================
   trial_1200.rst
   Placed trial at the 1.2 GHz grade, timing by class
   ============================================================================

=====================================
 Placed trial at the 1.2 GHz grade
=====================================

The trial is the release 2.0 design (the SKEW read-back merged into rtl/)
synthesized and placed against the 1.2 GHz grade's functional constraints,
``constraints/rs_encoder_1200_func.sdc`` (core_clk 833.3 ps). Scan flops,
the clock gates, the 5% derates on cells and nets (10% on the SRAM) and the
grade's uncertainty (25 ps setup, 8 ps hold) are all in. Its timing by path
class at both grades is the starting point of the release 2.0 timing work.

1 Build
=======

The trial was built from commit c189672 in the main work tree, by the
make recipes of synthesis, the constraint check and the layout up to the
resize stage (``8_resize``), with its picture, early DEF and floorplan
check. It is run 26 of the run table. The build ended with exit 0 and took
1 min 18 s of wall time. The log names no
commit. Its constraint check reports the func and shift SDCs of both grades
(``rs_encoder_1200_func: wns max -290.15 ...``), which is the recipe of
c189672. Its parent d10398c differs only in that recipe, so synthesis and
layout are the same from either.

The size of the trial at each step is given below. Standard cells exclude
the 2,048 taps and the eight SRAMs (12,139.3 um2). Every register is a scan
flop from the scan stage on. Synthesis figures are from its results and unit
reports, and placement figures from the stage logs and the 7_place and
8_resize DEF files.

============================ ========== ================ ========
Figure                       Synthesis  Global placement Resize
============================ ========== ================ ========
standard cells               65,195     71,393           71,968
standard cell area (um2)     9,467.2    10,865.3         10,931.8
registers                    12,314     12,314           12,314
clock gates                  36         36               36
SLVT share of cells          3.0%       4.9%             6.5%
utilization of the free area not given  57.8%            58.2%
setup WNS at SS (ps)         -530.5     -532.0           -34.0
setup TNS at SS (ps)         -146,539.0 -17,789.7        -2,850.0
============================ ========== ================ ========

Synthesis gives 65,203 cells with the SRAMs and an area of 21,606.5 um2 with
them, timed by ideal clocks and wires by fan-out. The resize stage reports:

.. code-block:: text

   Design area 23440 um^2 56% utilization.
   wns max -34.02
   tns max -2849.99

2 Timing by class
=================

The placed database (``8_resize.odb``) was timed at both grades with
``make placed-classes``, which runs ``flow/placed_timing.tcl`` in the layout
tool and ``scripts/placed_classes.py`` on its output. Each run reads the
database with the slow and fast libraries of the flow, estimates placement
parasitics as the resize stage does, and times the grade's func SDC with
ideal clocks. The worst path of every endpoint is taken, setup at the slow
corner and hold at the fast one, and classed by the rules of the worst-path
record (Worst paths of the sign-off timing, section 1). The run used a copy
of the trial's database (sha256 8c21048a...) in a build folder of its own:

.. code-block:: text

   make placed-classes PLACED_DB=build/trial/layout/8_resize.odb \
     PLACED_DIR=build/trial_timing OUT=build/trial_timing/classes.rst

Each grade took about 4 s at four threads.

The worst setup slack at the slow corner and hold slack at the fast corner of
each class are listed below, in ps, with the number of endpoints whose worst
setup path falls in the class and that path's startpoint and endpoint.

========================== ======= ========= ====== =============================================== ================================================================= ======= ========= ====== =============================================== =================================================================
Grade                      937.5 ps                                                                                                                                   833.3 ps
-------------------------- ------------------------------------------------------------------------------------------------------------------------------------------ ------------------------------------------------------------------------------------------------------------------------------------------
Class                      Setup   Endpoints Hold   Worst setup start                               Worst setup end                                                   Setup   Endpoints Hold   Worst setup start                               Worst setup end
========================== ======= ========= ====== =============================================== ================================================================= ======= ========= ====== =============================================== =================================================================
scan shift                 +306.2  12323     +8.1   ``u_write_xbar.write_data_q[780]$_DFF_P_/QN``   ``scan_out[6]``                                                   +202.0  12323     +8.1   ``u_write_xbar.write_data_q[780]$_DFF_P_/QN``   ``scan_out[6]``
reset port to synchronizer +805.9  4         none   ``core_rst_n``                                  ``u_core_reset_ring.capture_q$_DFF_P_/D``                         +701.7  4         none   ``core_rst_n``                                  ``u_core_reset_ring.capture_q$_DFF_P_/D``
synchronized reset fanout  +122.9  195       +33.9  ``u_core_reset.reset_q$_DFF_P_/QN``             ``m_axis_tvalid``                                                 +66.8   195       +33.9  ``u_core_reset.reset_q$_DFF_P_/QN``             ``m_axis_tvalid``
clock-domain crossing      +183.5  67        none   ``u_ring.request_address[3]$_DFFE_PP_/QN``      ``u_regs.response_data[5]$_DFFE_PP_/D``                           +79.3   67        none   ``u_ring.request_address[3]$_DFFE_PP_/QN``      ``u_regs.response_data[5]$_DFFE_PP_/D``
ingress port               +103.6  1090      +31.6  ``s_axis_tuser[0]``                             ``u_ingress.shard_q[0]$_DFFE_PP_/D``                              +44.2   1090      +31.6  ``s_axis_tuser[0]``                             ``u_ingress.shard_q[0]$_DFFE_PP_/D``
egress port                +104.1  790       +59.0  ``m_axis_tready``                               ``u_egress.spare_data_q[167]$_DFFE_PP_/D``                        +48.0   700       +59.0  ``m_axis_tready``                               ``u_egress.spare_data_q[167]$_DFFE_PP_/D``
ring port                  +3863.9 105       +21.0  ``ring_in_data[39]``                            ``u_ring.request_data[26]$_DFFE_PP_/D``                           +3863.9 105       +21.0  ``ring_in_data[39]``                            ``u_ring.request_data[26]$_DFFE_PP_/D``
SRAM read to the lanes     +399.5  8         none   ``gen_bank[4].u_bank.u_sram/rd_out[235]``       ``u_unit_1.gen_lane[14].u_lane.operand_b_q[11]$_DFF_P_/D``        +298.4  8         none   ``gen_bank[4].u_bank.u_sram/rd_out[235]``       ``u_unit_1.gen_lane[14].u_lane.operand_b_q[11]$_DFF_P_/D``
SRAM read to egress        +210.2  1         none   ``gen_bank[4].u_bank.u_sram/rd_out[158]``       ``u_egress.output_data_q[158]$_DFFE_PP_/D``                       +81.0   53        none   ``gen_bank[2].u_bank.u_sram/rd_out[64]``        ``u_egress.output_data_q[64]$_DFFE_PP_/D``
read crossbar select       +187.2  701       +105.8 ``u_read_xbar.select_q[2]$_DFF_P_/QN``          ``u_unit_0.gen_lane[4].u_lane.operand_a_q[11]$_DFF_P_/D``         +74.9   739       +105.8 ``u_read_xbar.select_q[12]$_DFF_P_/QN``         ``u_egress.output_data_q[14]$_DFFE_PP_/D``
twiddle broadcast          +190.1  26        +96.8  ``u_unit_1.u_twiddle.matrix_q[100]$_DFF_P_/QN`` ``u_unit_1.gen_lane[9].u_lane.product_q[4]$_DFF_P_/D``            +89.1   26        +96.8  ``u_unit_1.u_twiddle.matrix_q[100]$_DFF_P_/QN`` ``u_unit_1.gen_lane[9].u_lane.product_q[4]$_DFF_P_/D``
twiddle read and expansion +191.9  546       +46.7  ``u_unit_1.u_twiddle.twiddle_q[10]$_DFF_P_/QN`` ``u_unit_1.u_twiddle.matrix_q[199]$_DFF_P_/D``                    +90.9   546       +46.7  ``u_unit_1.u_twiddle.twiddle_q[10]$_DFF_P_/QN`` ``u_unit_1.u_twiddle.matrix_q[199]$_DFF_P_/D``
multiplier XOR tree        +120.6  486       +103.0 ``u_unit_0.forward_e1_q$_DFF_P_/QN``            ``u_unit_0.gen_lane[6].u_lane.product_q[11]$_DFF_P_/D``           +19.5   486       +103.0 ``u_unit_0.forward_e1_q$_DFF_P_/QN``            ``u_unit_0.gen_lane[6].u_lane.product_q[11]$_DFF_P_/D``
operand capture            +213.8  316       +68.4  ``u_unit_0.ingress_e0_q$_DFF_P_/QN``            ``u_unit_0.gen_lane[4].u_lane.operand_b_q[14]$_DFF_P_/D``         +112.7  316       +68.4  ``u_unit_0.ingress_e0_q$_DFF_P_/QN``            ``u_unit_0.gen_lane[4].u_lane.operand_b_q[14]$_DFF_P_/D``
butterfly and accumulation +256.3  3072      +35.1  ``u_unit_1.forward_e2_q$_DFF_P_/QN``            ``u_unit_1.gen_lane[15].u_lane.result_b_q[7]$_DFF_P_/D``          +155.2  3072      +35.1  ``u_unit_1.forward_e2_q$_DFF_P_/QN``            ``u_unit_1.gen_lane[15].u_lane.result_b_q[7]$_DFF_P_/D``
write crossbar             +219.1  2101      +65.5  ``u_scheduler.stage_valid_q[8]$_DFF_P_/QN``     ``u_write_xbar.write_address_q[16]$_DFF_P_/D``                    +118.0  2101      +65.5  ``u_scheduler.stage_valid_q[8]$_DFF_P_/QN``     ``u_write_xbar.write_address_q[16]$_DFF_P_/D``
SRAM write and address     +310.6  2112      -0.1   ``u_write_xbar.write_enable_q[4]$_DFF_P_/QN``   ``gen_bank[4].u_bank.u_sram/addr_in[4]``                          +209.5  2112      -0.1   ``u_write_xbar.write_enable_q[4]$_DFF_P_/QN``   ``gen_bank[4].u_bank.u_sram/addr_in[4]``
scheduler issue            +67.1   1588      +30.9  ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN``   ``u_scheduler.bank_read_address[2]$_DFF_P_/D``                    -34.0   1588      +30.9  ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN``   ``u_scheduler.bank_read_address[2]$_DFF_P_/D``
clock gate enables         +293.8  9         +50.3  ``u_write_xbar.write_enable_q[4]$_DFF_P_/QN``   ``gen_bank[4].u_bank.u_clock_gate.u_icg/ENA``                     +192.7  9         +50.3  ``u_write_xbar.write_enable_q[4]$_DFF_P_/QN``   ``gen_bank[4].u_bank.u_clock_gate.u_icg/ENA``
registers and counters     +99.3   90        +30.6  ``u_regs.stall_count_q[0]$_DFFE_PP_/QN``        ``u_regs.stall_count_q[31]$_DFFE_PP_/D``                          -1.8    90        +30.6  ``u_regs.stall_count_q[0]$_DFFE_PP_/QN``        ``u_regs.stall_count_q[31]$_DFFE_PP_/D``
skew table                 +260.4  912       +41.5  ``u_regs.skew_word[2]$_DFFE_PP_/QN``            ``u_skew_table.gen_entry[42].gen_stored.entry_q[12]$_DFFE_PP_/D`` +159.3  912       +41.5  ``u_regs.skew_word[2]$_DFFE_PP_/QN``            ``u_skew_table.gen_entry[42].gen_stored.entry_q[12]$_DFFE_PP_/D``
read select issue          +744.2  15        +29.9  ``u_scheduler.read_select[11]$_DFF_P_/QN``      ``u_read_xbar.select_q[11]$_DFF_P_/D``                            +643.1  15        +29.9  ``u_scheduler.read_select[11]$_DFF_P_/QN``      ``u_read_xbar.select_q[11]$_DFF_P_/D``
unit control               +628.4  3         +39.2  ``u_unit_0.forward_e1_q$_DFF_P_/QN``            ``u_unit_0.forward_e2_q$_DFF_P_/D``                               +527.4  3         +39.2  ``u_unit_0.forward_e1_q$_DFF_P_/QN``            ``u_unit_0.forward_e2_q$_DFF_P_/D``
ingress logic              +154.4  535       +29.5  ``u_ingress.count_q[2]$_DFF_P_/QN``             ``u_ingress.pair_data_a[145]$_DFFE_PP_/D``                        +53.3   535       +29.5  ``u_ingress.count_q[2]$_DFF_P_/QN``             ``u_ingress.pair_data_a[145]$_DFFE_PP_/D``
egress logic               none    0         +37.9                                                                                                                    none    0         +37.9
ring node                  none    0         +44.7                                                                                                                    none    0         +44.7
========================== ======= ========= ====== =============================================== ================================================================= ======= ========= ====== =============================================== =================================================================

At 833.3 ps, 116 endpoints miss setup, for a TNS of -2,849.9 ps. 115 are
scheduler issue paths (worst -34.0 ps, from
``u_ingress.column_m_code_q[0]`` to ``u_scheduler.bank_read_address[2]``),
and one is the stall counter's carry (registers and counters, -1.8 ps). The
multiplier XOR tree meets with +19.5 ps, within 3% of the period (25 ps).
At 937.5 ps every class meets setup, the least being scheduler issue with
+67.1 ps.

One endpoint misses hold at the fast corner, by 0.09 ps, from
``u_write_xbar.write_data_q[351]$_DFF_P_/QN`` to
``gen_bank[1].u_bank.u_sram/wd_in[95]``. The clocks are ideal here and hold
is repaired after the clock tree, so this figure only shows where hold is
tightest before it.

3 Checks
========

The slow setup WNS and TNS at 833.3 ps agree with the resize stage's own
report (-34.02 ps, and -2,849.93 against -2,849.99 ps from slacks rounded to
0.01 ps). Each run finds 27,111 timing endpoints: 27,095 with a setup path,
27,090 with a hold path and 16 unconstrained. Of the five endpoints with a
setup path and no hold path, four are the first stages of the reset
synchronizers, whose reset ports carry no hold check, and the fifth is
``rebuffer889/Y`` (section 4). The timing script stops when the setup and
unconstrained endpoints do not add up to the timer's count. The class script
stops on any line that it cannot read and on a file without its end line.
``make placed-classes-case`` cut a copy of the 833.3 ps lines after 20,000
lines and changed one slack to ``n/a``, and the script refused both:

.. code-block:: text

   placed_classes: error: build/rs_encoder/placed_classes_case/cut.tsv: no end line, the file is cut short
   placed_classes: error: build/rs_encoder/placed_classes_case/malformed.tsv:12316: slack 'n/a' is no number

4 Not covered
=============

Only the func mode is timed. The shift mode, recovery, removal and clock
gating checks are not. The trial was not routed, proved equivalent or
signed off. The 16 unconstrained endpoints are outputs of cells that drive
nothing (``rebuffer1844/Y``, ``u_unit_0._0603_/Y`` and others), left by
synthesis and repair. One more such inverter, ``rebuffer889``, is timed only
because the set_max_delay from ``scan_in[0]`` reaches its output, and it
counts as a scan shift endpoint. None of them was looked into further.
Paths through the SRAM rest on its typical view with a 10% derate.
