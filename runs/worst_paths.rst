..
   ============================================================================
   worst_paths.rst
   Ten worst setup and hold paths of a sign-off run, by class
   ============================================================================

====================================
 Worst paths of the sign-off timing
====================================

This record lists the paths of least slack in the sign-off timing of the
routed layout of run 31 (commit 706090e), signed off in run 32. It is read
from the sign-off command's output in ``build/signoff/full`` in a run of the
checks lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt, levels, goals, faults, record (verdict
PASS). The sign-off timed the flat netlist ``layout/final.v`` on the
extracted parasitics of each corner (``parasitics/CORNER.spef``), with
propagated clocks and the constraints of each mode. Setup is read at SS and
hold at FF, in the modes func and shift.

The ten worst paths are the ten endpoints of least slack, one path each,
whatever their path group, so a set_max_delay path and a clocked path
compete on slack alone. An endpoint reached in two groups is counted once,
at its least slack. Every slack named sign-off is the sign-off's own figure
from ``sta.tsv``. The column own is a second session of the timer (``sta``)
on the same netlist, SPEF and Liberty files as the sign-off's session of
that mode and corner, with the project's SDC, and the stage delays come from
it, with every cell and every net as its own stage (in ps, derates
included). Skew is the capture clock's latency less the launch clock's on
the path, so a negative skew costs setup and helps hold. It is left blank
where a port or a bound that ignores clock latency ends the path.

1 Classes
=========

Each endpoint's worst path is given a class by the first of the rules below
that matches its startpoint and endpoint names. A crossing is a path between
registers of different clocks, as the sign-off's clock arrivals give them. A
path that no rule matches is listed as other.

========================== ======================================================================================================
Class                      Rule
========================== ======================================================================================================
scan shift                 end ``/SI$|^scan_out\[``, or start ``^scan_in\[``
scan enable                start ``^scan_en$``
reset port to synchronizer start ``^(core|ring)_rst_n$``
synchronized reset fanout  start ``^u_(core|ring)_reset(_core|_ring)?\.``, or end ``^u_(core|ring)_reset(_core|_ring)?\.``
clock-domain crossing      start and end registers on different clocks
ingress port               start ``^s_axis_``, or end ``^s_axis_``
egress port                start ``^m_axis_``, or end ``^m_axis_``
ring port                  start ``^ring_(in|out)_``, or end ``^ring_(in|out)_``
SRAM read to the lanes     start ``^gen_bank\[\d+\]\.u_bank\.u_sram/`` and end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.``
SRAM read to egress        start ``^gen_bank\[\d+\]\.u_bank\.u_sram/`` and end ``^u_egress\.``
read crossbar select       start ``^u_read_xbar\.``
twiddle broadcast          start ``^u_unit_\d+\.u_twiddle\.matrix_q`` and end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.product_q``
twiddle read and expansion end ``^u_unit_\d+\.u_twiddle\.``
multiplier XOR tree        end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.product_q``
operand capture            end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.operand_[abx]_q``
butterfly and accumulation end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.``
write crossbar             end ``^u_write_xbar\.``
SRAM write and address     end ``^gen_bank\[\d+\]\.u_bank\.u_sram/``
scheduler issue            end ``^u_scheduler\.``
clock gate enables         end ``/ENA$``
registers and counters     end ``^u_regs\.``
skew table                 end ``^u_skew_table\.``
read select issue          end ``^u_read_xbar\.``
unit control               end ``^u_unit_\d+\.\w+_e\d_q``
ingress logic              end ``^u_ingress\.``
egress logic               end ``^u_egress\.``
ring node                  end ``^u_ring\.``
========================== ======================================================================================================

2 Mode func
===========

2.1 Setup at SS
---------------

The ten worst setup endpoints of func at SS are listed below, slacks and
skew in ps.

== =========================================== ================= ============ ======== ====== ====
#  Endpoint                                    Startpoint        Class        Sign-off Own    Skew
== =========================================== ================= ============ ======== ====== ====
1  ``u_egress.output_data_q[252]$_DFFE_PP_/D`` ``m_axis_tready`` egress port  +124.1   +123.2
2  ``u_egress.output_data_q[162]$_DFFE_PP_/D`` ``m_axis_tready`` egress port  +124.3   +123.4
3  ``u_egress.spare_valid_q$_DFFE_PP_/D``      ``m_axis_tready`` egress port  +131.7   +130.8
4  ``u_ingress.data_q[923]$_DFFE_PP_/D``       ``s_axis_tvalid`` ingress port +135.7   +134.8
5  ``u_ingress.count_q[2]$_DFF_P_/D``          ``s_axis_tvalid`` ingress port +137.6   +136.7
6  ``u_egress.output_data_q[167]$_DFFE_PP_/D`` ``m_axis_tready`` egress port  +139.4   +138.5
7  ``u_egress.output_data_q[231]$_DFFE_PP_/D`` ``m_axis_tready`` egress port  +140.6   +139.7
8  ``u_ingress.data_q[803]$_DFFE_PP_/D``       ``s_axis_tvalid`` ingress port +141.0   +140.1
9  ``u_ingress.data_q[555]$_DFFE_PP_/D``       ``s_axis_tvalid`` ingress port +141.4   +140.5
10 ``u_ingress.data_q[829]$_DFFE_PP_/D``       ``s_axis_tvalid`` ingress port +143.1   +142.2
== =========================================== ================= ============ ======== ====== ====

The largest stages of each path, in ps, are listed below.

== =========================================================================================================================================
#  Largest stages
== =========================================================================================================================================
1  ``u_egress._4214_ (AO33x2_ASAP7_75t_L)`` 51.4, ``input7628 (BUFx4_ASAP7_75t_R)`` 46.3, ``rebuffer5586 (BUFx6f_ASAP7_75t_SL)`` 35.7
2  ``u_egress._4553_ (AO33x2_ASAP7_75t_L)`` 50.3, ``input7628 (BUFx4_ASAP7_75t_R)`` 46.3, ``rebuffer5586 (BUFx6f_ASAP7_75t_SL)`` 35.7
3  ``input7628 (BUFx4_ASAP7_75t_R)`` 46.3, ``u_egress._4092_ (AO331x1_ASAP7_75t_L)`` 44.1, ``rebuffer5586 (BUFx6f_ASAP7_75t_SL)`` 35.7
4  ``remap10662 (AND2x4_ASAP7_75t_SL)`` 32.3, ``rebuffer5725 (BUFx6f_ASAP7_75t_SL)`` 31.8, ``remap10630 (AND2x6_ASAP7_75t_SL)`` 31.8
5  ``rebuffer10400 (BUFx3_ASAP7_75t_SL)`` 45.9, ``rebuffer7189 (BUFx3_ASAP7_75t_SL)`` 44.4, ``u_ingress._08058_ (MAJx2_ASAP7_75t_SL)`` 39.4
6  ``u_egress._4562_ (AO331x1_ASAP7_75t_L)`` 46.1, ``input7628 (BUFx4_ASAP7_75t_R)`` 41.0, ``rebuffer5586 (BUFx6f_ASAP7_75t_SL)`` 36.9
7  ``rebuffer4606 (INVx1_ASAP7_75t_SL)`` 47.9, ``u_egress._4434_ (AO33x2_ASAP7_75t_L)`` 45.9, ``input7628 (BUFx4_ASAP7_75t_R)`` 41.0
8  ``u_ingress._08505_ (AO32x1_ASAP7_75t_R)`` 43.9, ``rebuffer6212 (BUFx3_ASAP7_75t_SL)`` 36.4, ``rebuffer11086 (BUFx10_ASAP7_75t_SL)`` 35.4
9  ``u_ingress._08668_ (AO32x1_ASAP7_75t_R)`` 59.8, ``hold16532 (BUFx4_ASAP7_75t_R)`` 42.2, ``rebuffer7594 (BUFx6f_ASAP7_75t_SL)`` 40.6
10 ``u_ingress._07906_ (AO32x1_ASAP7_75t_R)`` 43.1, ``rebuffer6212 (BUFx3_ASAP7_75t_SL)`` 36.4, ``rebuffer11086 (BUFx10_ASAP7_75t_SL)`` 35.4
== =========================================================================================================================================

2.2 Hold at FF
--------------

The ten worst hold endpoints of func at FF are listed below, slacks and skew
in ps.

== ============================================================== ============================================================== ========== ======== ===== =====
#  Endpoint                                                       Startpoint                                                     Class      Sign-off Own   Skew
== ============================================================== ============================================================== ========== ======== ===== =====
1  ``u_write_xbar.write_data_q[1960]$_DFF_P_/SI``                 ``u_write_xbar.write_data_q[1956]$_DFF_P_/QN``                 scan shift +7.2     +7.2  +23.0
2  ``u_ingress.data_q[70]$_DFFE_PP_/SI``                          ``u_unit_1.gen_lane[1].u_lane.accumulator_a_q[15]$_DFF_P_/QN`` scan shift +12.4    +12.4 +26.3
3  ``u_ingress.data_q[1000]$_DFFE_PP_/SI``                        ``u_write_xbar.write_address_q[8]$_DFF_P_/QN``                 scan shift +12.6    +12.6 +26.8
4  ``u_unit_0.gen_lane[3].u_lane.operand_x_q[2]$_DFF_P_/SI``      ``u_unit_0.gen_lane[3].u_lane.pass_a_q[14]$_DFF_P_/QN``        scan shift +13.1    +13.1 +26.1
5  ``u_egress.output_data_q[220]$_DFFE_PP_/SI``                   ``u_scheduler.gen_context[4].ahead_context_q[1]$_DFFE_PP_/QN`` scan shift +13.2    +13.2 +25.6
6  ``u_ingress.pair_data_a[65]$_DFFE_PP_/SI``                     ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[13]$_DFF_P_/QN`` scan shift +13.3    +13.3 +24.6
7  ``u_unit_1.gen_lane[9].u_lane.accumulator_b_q[0]$_DFF_P_/SI``  ``u_unit_1.gen_lane[9].u_lane.operand_a_q[12]$_DFF_P_/QN``     scan shift +13.4    +13.4 +26.5
8  ``u_unit_0.gen_lane[6].u_lane.operand_x_q[0]$_DFF_P_/SI``      ``u_unit_0.gen_lane[6].u_lane.pass_a_q[12]$_DFF_P_/QN``        scan shift +13.4    +13.4 +28.4
9  ``u_scheduler.gen_context[1].head_context_q[17]$_DFFE_PP_/SI`` ``u_scheduler.stage_group_end_q[5]$_DFF_P_/QN``                scan shift +13.4    +13.4 +20.5
10 ``u_ingress.pair_data_a[81]$_DFFE_PP_/SI``                     ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[14]$_DFF_P_/QN`` scan shift +13.5    +13.5 +24.9
== ============================================================== ============================================================== ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ===========================================================================================================================================================
#  Largest stages
== ===========================================================================================================================================================
1  ``u_write_xbar.write_data_q[1956]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.6, ``net to u_write_xbar.write_data_q[1960]$_DFF_P_/SI`` 0.1
2  ``u_unit_1.gen_lane[1].u_lane.accumulator_a_q[15]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.3, ``net to u_ingress.data_q[70]$_DFFE_PP_/SI`` 0.4
3  ``u_write_xbar.write_address_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.1, ``net to u_ingress.data_q[1000]$_DFFE_PP_/SI`` 0.2
4  ``u_unit_0.gen_lane[3].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 42.1, ``net to u_unit_0.gen_lane[3].u_lane.operand_x_q[2]$_DFF_P_/SI`` 0.1
5  ``u_scheduler.gen_context[4].ahead_context_q[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 33.7, ``net to u_egress.output_data_q[220]$_DFFE_PP_/SI`` 0.8
6  ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.8, ``net to u_ingress.pair_data_a[65]$_DFFE_PP_/SI`` 0.3
7  ``u_unit_1.gen_lane[9].u_lane.operand_a_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.4, ``net to u_unit_1.gen_lane[9].u_lane.accumulator_b_q[0]$_DFF_P_/SI`` 0.1
8  ``u_unit_0.gen_lane[6].u_lane.pass_a_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.3, ``net to u_unit_0.gen_lane[6].u_lane.operand_x_q[0]$_DFF_P_/SI`` 0.1
9  ``u_scheduler.stage_group_end_q[5]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[1].head_context_q[17]$_DFFE_PP_/SI`` 0.1
10 ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.0, ``net to u_ingress.pair_data_a[81]$_DFFE_PP_/SI`` 0.4
== ===========================================================================================================================================================

2.3 Classes in func
-------------------

The worst slack of each class over every endpoint of func is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ===== =========
Class                      Setup   Endpoints Hold  Endpoints
========================== ======= ========= ===== =========
scan shift                 +299.6  12549     +7.2  12549
reset port to synchronizer +457.5  4         none  0
synchronized reset fanout  +175.0  331       +31.0 97
clock-domain crossing      +270.9  80        none  0
ingress port               +135.7  1089      +21.6 673
egress port                +124.1  789       +31.3 339
ring port                  +3973.2 105       +14.8 139
SRAM read to the lanes     +191.0  246       none  0
SRAM read to egress        +195.3  3         none  0
read crossbar select       +227.1  165       +84.5 461
twiddle broadcast          +182.1  171       +85.4 320
twiddle read and expansion +186.4  547       +37.1 549
multiplier XOR tree        +153.2  341       +84.5 192
operand capture            +225.3  613       +66.1 563
butterfly and accumulation +235.7  3072      +20.4 3072
write crossbar             +195.1  2111      +52.5 2105
SRAM write and address     +279.6  2112      +23.7 2112
scheduler issue            +152.7  1634      +19.0 1654
clock gate enables         +193.5  184       +79.3 234
registers and counters     +244.9  91        +32.2 278
skew table                 +281.6  912       +36.9 912
read select issue          +407.3  120       +55.4 120
unit control               +390.7  2         +25.6 32
ingress logic              +228.6  556       +33.1 966
egress logic               none    0         +35.5 454
ring node                  +9405.1 1         +40.2 3
========================== ======= ========= ===== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scan shift, hold +7.2 ps, from
  ``u_write_xbar.write_data_q[1956]$_DFF_P_/QN`` to
  ``u_write_xbar.write_data_q[1960]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_data_q[1956]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (38.6
  ps), skew +23.0 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* ingress port, hold +21.6 ps, from ``s_axis_tdata[104]`` to
  ``u_ingress.data_q[104]$_DFFE_PP_/D``. Its largest stage is ``input7684
  (BUFx2_ASAP7_75t_R)`` (19.9 ps). The inputs' minimum delay of 0 leaves
  only the port buffer and wire, so a delay cell at the worst inputs, or a
  hold margin for the ports in repair, would widen it.
* ring port, hold +14.8 ps, from ``ring_in_data[28]`` to
  ``u_ring.ring_out_data[28]$_DFF_P_/D``. Its largest stage is ``input7649
  (BUFx2_ASAP7_75t_R)`` (17.2 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +20.4 ps, from
  ``u_unit_0.gen_lane[15].u_lane.operand_a_q[15]$_DFF_P_/QN`` to
  ``u_unit_0.gen_lane[15].u_lane.pass_a_q[15]$_DFF_P_/D``. Its largest stage
  is ``u_unit_0.gen_lane[15].u_lane.operand_a_q[15]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.5 ps), skew +22.5 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +23.7 ps, from
  ``u_write_xbar.write_data_q[1817]$_DFF_P_/QN`` to
  ``gen_bank[7].u_bank.u_sram/wd_in[25]``. Its largest stage is
  ``u_write_xbar.write_data_q[1817]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (42.5
  ps), skew +22.1 ps. A delay cell ahead of the SRAM's write data and
  address pins would widen it.
* scheduler issue, hold +19.0 ps, from
  ``u_scheduler.stage_row_b_q[38]$_DFF_P_/QN`` to
  ``u_scheduler.stage_row_b_q[50]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.stage_row_b_q[38]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.7 ps),
  skew +25.5 ps. A delay cell ahead of the scheduler's issue registers would
  widen it.
* unit control, hold +25.6 ps, from ``u_unit_1.forward_e1_q$_DFF_P_/QN`` to
  ``u_unit_1.forward_e2_q$_DFF_P_/D``. Its largest stage is
  ``u_unit_1.forward_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.6 ps), skew
  +23.7 ps. A delay cell ahead of the unit's control registers would widen
  it.

3 Mode shift
============

3.1 Setup at SS
---------------

The ten worst setup endpoints of shift at SS are listed below, slacks and
skew in ps.

== ===================================== ========================================== ===================== ======== ====== ====
#  Endpoint                              Startpoint                                 Class                 Sign-off Own    Skew
== ===================================== ========================================== ===================== ======== ====== ====
1  ``u_regs.code_m[1]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +269.9   +269.9
2  ``u_regs.code_k[3]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +270.2   +270.2
3  ``u_regs.code_m[0]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +270.6   +270.6
4  ``u_regs.code_k[1]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +270.9   +270.9
5  ``u_regs.skew_word_q[3]$_DFFE_PP_/D`` ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +270.9   +270.9
6  ``u_regs.code_m[4]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +271.3   +271.3
7  ``u_regs.code_m[2]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +271.7   +271.7
8  ``u_regs.code_k[0]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +272.0   +272.0
9  ``u_regs.code_k[2]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +272.6   +272.6
10 ``u_regs.skew_word_q[4]$_DFFE_PP_/D`` ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +273.9   +273.9
== ===================================== ========================================== ===================== ======== ====== ====

The largest stages of each path, in ps, are listed below.

== ==================================================================================================================================================
#  Largest stages
== ==================================================================================================================================================
1  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
2  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
3  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
4  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
5  ``rebuffer4109 (BUFx3_ASAP7_75t_R)`` 80.3, ``u_regs._2111_ (OA222x2_ASAP7_75t_R)`` 73.3, ``u_regs._2654_ (AND5x1_ASAP7_75t_R)`` 69.0
6  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
7  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
8  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
9  ``u_ring.request_data[11]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 99.7, ``u_regs._1836_ (AO332x1_ASAP7_75t_R)`` 86.9, ``_8268_ (INVx1_ASAP7_75t_R)`` 70.5
10 ``rebuffer4109 (BUFx3_ASAP7_75t_R)`` 80.3, ``u_regs._2637_ (OA332x1_ASAP7_75t_R)`` 79.4, ``u_regs._2843_ (AND5x1_ASAP7_75t_R)`` 68.2
== ==================================================================================================================================================

3.2 Hold at FF
--------------

The ten worst hold endpoints of shift at FF are listed below, slacks and
skew in ps.

== ============================================================== ============================================================== ========== ======== ===== =====
#  Endpoint                                                       Startpoint                                                     Class      Sign-off Own   Skew
== ============================================================== ============================================================== ========== ======== ===== =====
1  ``u_write_xbar.write_data_q[1960]$_DFF_P_/SI``                 ``u_write_xbar.write_data_q[1956]$_DFF_P_/QN``                 scan shift +7.2     +7.2  +23.0
2  ``u_ingress.data_q[70]$_DFFE_PP_/SI``                          ``u_unit_1.gen_lane[1].u_lane.accumulator_a_q[15]$_DFF_P_/QN`` scan shift +12.4    +12.4 +26.3
3  ``u_ingress.data_q[1000]$_DFFE_PP_/SI``                        ``u_write_xbar.write_address_q[8]$_DFF_P_/QN``                 scan shift +12.6    +12.6 +26.8
4  ``u_unit_0.gen_lane[3].u_lane.operand_x_q[2]$_DFF_P_/SI``      ``u_unit_0.gen_lane[3].u_lane.pass_a_q[14]$_DFF_P_/QN``        scan shift +13.1    +13.1 +26.1
5  ``u_egress.output_data_q[220]$_DFFE_PP_/SI``                   ``u_scheduler.gen_context[4].ahead_context_q[1]$_DFFE_PP_/QN`` scan shift +13.2    +13.2 +25.6
6  ``u_ingress.pair_data_a[65]$_DFFE_PP_/SI``                     ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[13]$_DFF_P_/QN`` scan shift +13.3    +13.3 +24.6
7  ``u_unit_1.gen_lane[9].u_lane.accumulator_b_q[0]$_DFF_P_/SI``  ``u_unit_1.gen_lane[9].u_lane.operand_a_q[12]$_DFF_P_/QN``     scan shift +13.4    +13.4 +26.5
8  ``u_unit_0.gen_lane[6].u_lane.operand_x_q[0]$_DFF_P_/SI``      ``u_unit_0.gen_lane[6].u_lane.pass_a_q[12]$_DFF_P_/QN``        scan shift +13.4    +13.4 +28.4
9  ``u_scheduler.gen_context[1].head_context_q[17]$_DFFE_PP_/SI`` ``u_scheduler.stage_group_end_q[5]$_DFF_P_/QN``                scan shift +13.4    +13.4 +20.5
10 ``u_ingress.pair_data_a[81]$_DFFE_PP_/SI``                     ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[14]$_DFF_P_/QN`` scan shift +13.5    +13.5 +24.9
== ============================================================== ============================================================== ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ===========================================================================================================================================================
#  Largest stages
== ===========================================================================================================================================================
1  ``u_write_xbar.write_data_q[1956]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.6, ``net to u_write_xbar.write_data_q[1960]$_DFF_P_/SI`` 0.1
2  ``u_unit_1.gen_lane[1].u_lane.accumulator_a_q[15]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.3, ``net to u_ingress.data_q[70]$_DFFE_PP_/SI`` 0.4
3  ``u_write_xbar.write_address_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.1, ``net to u_ingress.data_q[1000]$_DFFE_PP_/SI`` 0.2
4  ``u_unit_0.gen_lane[3].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 42.1, ``net to u_unit_0.gen_lane[3].u_lane.operand_x_q[2]$_DFF_P_/SI`` 0.1
5  ``u_scheduler.gen_context[4].ahead_context_q[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 33.7, ``net to u_egress.output_data_q[220]$_DFFE_PP_/SI`` 0.8
6  ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.8, ``net to u_ingress.pair_data_a[65]$_DFFE_PP_/SI`` 0.3
7  ``u_unit_1.gen_lane[9].u_lane.operand_a_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.4, ``net to u_unit_1.gen_lane[9].u_lane.accumulator_b_q[0]$_DFF_P_/SI`` 0.1
8  ``u_unit_0.gen_lane[6].u_lane.pass_a_q[12]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.3, ``net to u_unit_0.gen_lane[6].u_lane.operand_x_q[0]$_DFF_P_/SI`` 0.1
9  ``u_scheduler.stage_group_end_q[5]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[1].head_context_q[17]$_DFFE_PP_/SI`` 0.1
10 ``u_unit_1.gen_lane[2].u_lane.accumulator_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.0, ``net to u_ingress.pair_data_a[81]$_DFFE_PP_/SI`` 0.4
== ===========================================================================================================================================================

3.3 Classes in shift
--------------------

The worst slack of each class over every endpoint of shift is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ===== =========
Class                      Setup   Endpoints Hold  Endpoints
========================== ======= ========= ===== =========
scan shift                 +4072.3 12549     +7.2  12549
scan enable                +3479.0 12858     +81.7 12858
reset port to synchronizer +457.5  4         none  0
synchronized reset fanout  +4340.6 184       +31.0 97
clock-domain crossing      +269.9  318       none  0
ingress port               +4301.4 1089      +21.6 673
egress port                +4334.7 792       +31.3 339
ring port                  +3973.2 105       +14.8 139
SRAM read to the lanes     +8981.6 246       none  0
read crossbar select       +9017.7 165       +84.5 461
twiddle broadcast          +8972.7 171       +85.4 320
twiddle read and expansion +8977.0 547       +37.1 549
multiplier XOR tree        +8943.8 341       +84.5 192
operand capture            +9016.0 613       +66.1 563
butterfly and accumulation +9026.3 3072      +20.4 3072
write crossbar             +8985.8 2111      +52.5 2105
SRAM write and address     +9070.2 2112      +23.7 2112
scheduler issue            +8943.3 1634      +19.0 1654
clock gate enables         +8984.1 184       +79.3 234
registers and counters     none    0         +32.2 278
skew table                 +9072.3 912       +36.9 912
read select issue          +9197.9 120       +55.4 120
unit control               +9181.3 2         +25.6 32
ingress logic              +9019.2 556       +33.1 966
egress logic               none    0         +35.5 454
ring node                  +9405.1 1         +40.2 3
========================== ======= ========= ===== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scan shift, hold +7.2 ps, from
  ``u_write_xbar.write_data_q[1956]$_DFF_P_/QN`` to
  ``u_write_xbar.write_data_q[1960]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_data_q[1956]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (38.6
  ps), skew +23.0 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* ingress port, hold +21.6 ps, from ``s_axis_tdata[104]`` to
  ``u_ingress.data_q[104]$_DFFE_PP_/D``. Its largest stage is ``input7684
  (BUFx2_ASAP7_75t_R)`` (19.9 ps). The inputs' minimum delay of 0 leaves
  only the port buffer and wire, so a delay cell at the worst inputs, or a
  hold margin for the ports in repair, would widen it.
* ring port, hold +14.8 ps, from ``ring_in_data[28]`` to
  ``u_ring.ring_out_data[28]$_DFF_P_/D``. Its largest stage is ``input7649
  (BUFx2_ASAP7_75t_R)`` (17.2 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +20.4 ps, from
  ``u_unit_0.gen_lane[15].u_lane.operand_a_q[15]$_DFF_P_/QN`` to
  ``u_unit_0.gen_lane[15].u_lane.pass_a_q[15]$_DFF_P_/D``. Its largest stage
  is ``u_unit_0.gen_lane[15].u_lane.operand_a_q[15]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.5 ps), skew +22.5 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +23.7 ps, from
  ``u_write_xbar.write_data_q[1817]$_DFF_P_/QN`` to
  ``gen_bank[7].u_bank.u_sram/wd_in[25]``. Its largest stage is
  ``u_write_xbar.write_data_q[1817]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (42.5
  ps), skew +22.1 ps. A delay cell ahead of the SRAM's write data and
  address pins would widen it.
* scheduler issue, hold +19.0 ps, from
  ``u_scheduler.stage_row_b_q[38]$_DFF_P_/QN`` to
  ``u_scheduler.stage_row_b_q[50]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.stage_row_b_q[38]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.7 ps),
  skew +25.5 ps. A delay cell ahead of the scheduler's issue registers would
  widen it.
* unit control, hold +25.6 ps, from ``u_unit_1.forward_e1_q$_DFF_P_/QN`` to
  ``u_unit_1.forward_e2_q$_DFF_P_/D``. Its largest stage is
  ``u_unit_1.forward_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.6 ps), skew
  +23.7 ps. A delay cell ahead of the unit's control registers would widen
  it.

4 Agreement of the two sessions
===============================

Own slacks agree with the sign-off's where they differ by less than 0.05 ps,
which is rounding. The paths that differ by more are listed below, in ps.

The last column is the shift of the reference pin's arrival between the two
sessions (section below), early for hold and late for setup.

===== ====== ========================================================== ====================================================== ======== ======= ========== =====
Mode  Corner Endpoint                                                   Startpoint                                             Sign-off Own     Difference Shift
===== ====== ========================================================== ====================================================== ======== ======= ========== =====
func  SS     ``u_egress.output_data_q[252]$_DFFE_PP_/D``                ``m_axis_tready``                                      +124.1   +123.2  -0.90      +0.90
func  SS     ``u_egress.output_data_q[162]$_DFFE_PP_/D``                ``m_axis_tready``                                      +124.3   +123.4  -0.90      +0.90
func  SS     ``u_egress.spare_valid_q$_DFFE_PP_/D``                     ``m_axis_tready``                                      +131.7   +130.8  -0.90      +0.90
func  SS     ``u_ingress.data_q[923]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +135.7   +134.8  -0.90      +0.90
func  SS     ``u_ingress.count_q[2]$_DFF_P_/D``                         ``s_axis_tvalid``                                      +137.6   +136.7  -0.90      +0.90
func  SS     ``u_egress.output_data_q[167]$_DFFE_PP_/D``                ``m_axis_tready``                                      +139.4   +138.5  -0.90      +0.90
func  SS     ``u_egress.output_data_q[231]$_DFFE_PP_/D``                ``m_axis_tready``                                      +140.6   +139.7  -0.90      +0.90
func  SS     ``u_ingress.data_q[803]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +141.0   +140.1  -0.90      +0.90
func  SS     ``u_ingress.data_q[555]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +141.4   +140.5  -0.90      +0.90
func  SS     ``u_ingress.data_q[829]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +143.1   +142.2  -0.90      +0.90
func  SS     ``s_axis_tready``                                          ``u_core_reset.reset_q$_DFF_P_/QN``                    +175.0   +175.9  +0.90      +0.90
func  SS     ``u_egress.spare_data_q[116]$_DFFE_PP_/SI``                ``scan_in[0]``                                         +299.6   +298.7  -0.90      +0.90
func  SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``                  ``core_rst_n``                                         +457.5   +456.6  -0.90      +0.90
func  FF     ``u_ingress.data_q[104]$_DFFE_PP_/D``                      ``s_axis_tdata[104]``                                  +21.6    +22.1   +0.48      +0.47
func  FF     ``u_egress.count_parity$_DFF_P_/D``                        ``m_axis_tready``                                      +31.3    +31.7   +0.47      +0.47
shift SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``                  ``core_rst_n``                                         +457.5   +456.6  -0.90      +0.90
shift SS     ``clone_2_u_write_xbar_gen_bank_6__u_clock_gate_u_icg/SE`` ``scan_en``                                            +3479.0  +3478.1 -0.90      +0.90
shift SS     ``scan_out[3]``                                            ``u_unit_1.gen_lane[0].u_lane.pass_a_q[8]$_DFF_P_/QN`` +4072.3  +4073.2 +0.90      +0.90
shift SS     ``u_ingress.data_q[923]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +4301.4  +4300.5 -0.90      +0.90
shift SS     ``u_egress.output_data_q[252]$_DFFE_PP_/D``                ``m_axis_tready``                                      +4334.7  +4333.8 -0.90      +0.90
shift SS     ``s_axis_tready``                                          ``u_core_reset.reset_q$_DFF_P_/QN``                    +4340.6  +4341.5 +0.90      +0.90
shift FF     ``u_ingress.data_q[104]$_DFFE_PP_/D``                      ``s_axis_tdata[104]``                                  +21.6    +22.1   +0.48      +0.47
shift FF     ``u_egress.count_parity$_DFF_P_/D``                        ``m_axis_tready``                                      +31.3    +31.7   +0.47      +0.47
===== ====== ========================================================== ====================================================== ======== ======= ========== =====

The port budgets count from a reference pin that the SDC's helper picks in
each session, the register nearest the mean clock arrival. The pins of both
sessions are listed below, with the early and late clock arrival at each in
the own session and the gap between the two pins' mean arrivals, in ps.
Setup paths from and to ports move with the late arrival and hold paths with
the early one.

===== ====== ======== ========================================================== ================ ========================================================== ================ ========
Mode  Corner Clock    Own pin                                                    Arrival          Sign-off pin                                               Arrival          Mean gap
===== ====== ======== ========================================================== ================ ========================================================== ================ ========
func  SS     core_clk ``u_write_xbar.write_data_q[304]$_DFF_P_/CLK``             210.04 to 247.34 ``u_unit_0.gen_lane[15].u_lane.product_q[15]$_DFF_P_/CLK`` 210.96 to 246.44 0.007
func  SS     ring_clk ``u_ring.request_data[27]$_DFFE_PP_/CLK``                  123.78 to 143.40 ``u_ring.request_data[27]$_DFFE_PP_/CLK``                  123.78 to 143.40 0.000
func  FF     core_clk ``u_unit_1.gen_lane[3].u_lane.result_a_q[14]$_DFF_P_/CLK`` 140.90 to 163.06 ``u_unit_0.gen_lane[0].u_lane.pass_a_q[7]$_DFF_P_/CLK``    140.43 to 163.54 0.005
func  FF     ring_clk ``u_ring.request_data[21]$_DFFE_PP_/CLK``                  82.07 to 94.17   ``u_ring.request_data[21]$_DFFE_PP_/CLK``                  82.07 to 94.17   0.000
shift SS     core_clk ``u_write_xbar.write_data_q[304]$_DFF_P_/CLK``             210.04 to 247.34 ``u_unit_0.gen_lane[15].u_lane.product_q[15]$_DFF_P_/CLK`` 210.96 to 246.44 0.007
shift SS     ring_clk ``u_ring.request_data[27]$_DFFE_PP_/CLK``                  123.78 to 143.40 ``u_ring.request_data[27]$_DFFE_PP_/CLK``                  123.78 to 143.40 0.000
shift FF     core_clk ``u_unit_1.gen_lane[3].u_lane.result_a_q[14]$_DFF_P_/CLK`` 140.90 to 163.06 ``u_unit_0.gen_lane[0].u_lane.pass_a_q[7]$_DFF_P_/CLK``    140.43 to 163.54 0.005
shift FF     ring_clk ``u_ring.request_data[21]$_DFFE_PP_/CLK``                  82.07 to 94.17   ``u_ring.request_data[21]$_DFFE_PP_/CLK``                  82.07 to 94.17   0.000
===== ====== ======== ========================================================== ================ ========================================================== ================ ========

23 of the 129 paths timed in both sessions (the listed paths and the worst
of each class) differ, 23 of them from or to a port. 23 of those differ by
the shift of the reference pin's arrival to within 0.05 ps (early for hold,
late for setup), so their cause is the pick of the reference pin. The pins
of the two sessions are at most 0.007 ps apart in mean arrival, a near tie
that the two sessions break differently (the sign-off reads the layout
database and the own session the Verilog netlist). No other difference
remains.

20 of the 40 listed paths are also among the five a path group that the
sign-off prints in its setup.rpt and hold.rpt, with the same slack there as
in its sta.tsv.

5 What this record does not cover
=================================

Only setup at SS and hold at FF are read. Recovery, removal, clock gating
checks and pulse widths are in the sign-off's own reports and are not
classed here. A class's worst slack is that of the endpoints whose worst
path falls in it, so a class whose paths always end where another class is
worse does not show. Paths through the SRAM rest on its typical-only view
with a 10% derate and are estimates. The next changes are proposals and none
has been tried.
