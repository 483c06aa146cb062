..
   ============================================================================
   worst_paths_1200.rst
   Ten worst setup and hold paths of a sign-off run, by class
   ============================================================================

====================================
 Worst paths of the sign-off timing
====================================

This record lists the paths of least slack in the sign-off timing of the
routed layout of run 31 (commit 706090e), signed off in run 32. It is read
from the sign-off command's output in ``build/signoff/full_1200`` in a run
of the checks lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, frozen, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults,
record (verdict PASS). The sign-off timed the flat netlist
``layout/final.v`` on the extracted parasitics of each corner
(``parasitics/CORNER.spef``), with propagated clocks and the constraints of
each mode. Setup is read at SS and hold at FF, in the modes func and shift.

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

== ============================================================= ============================================================== =================== ======== ===== =====
#  Endpoint                                                      Startpoint                                                     Class               Sign-off Own   Skew
== ============================================================= ============================================================== =================== ======== ===== =====
1  ``u_scheduler.bank_read_address[25]$_DFF_P_/D``               ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_/QN``  scheduler issue     +51.6    +51.6 -32.3
2  ``u_unit_1.gen_lane[4].u_lane.product_q[14]$_DFF_P_/D``       ``u_unit_1.gen_lane[4].u_lane.operand_x_q[4]$_DFF_P_/QN``      multiplier XOR tree +52.1    +52.1 -37.5
3  ``u_scheduler.bank_read_address[24]$_DFF_P_/D``               ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_/QN``  scheduler issue     +53.7    +53.6 -32.3
4  ``u_scheduler.gen_context[6].next_context_q[10]$_DFFE_PP_/D`` ``u_scheduler.gen_context[6].ahead_context_q[2]$_DFFE_PP_/QN`` scheduler issue     +54.4    +54.4 -36.8
5  ``u_unit_1.gen_lane[1].u_lane.product_q[6]$_DFF_P_/D``        ``u_unit_1.gen_lane[1].u_lane.operand_x_q[13]$_DFF_P_/QN``     multiplier XOR tree +54.6    +54.6 -35.9
6  ``u_scheduler.gen_context[0].next_context_q[13]$_DFFE_PP_/D`` ``u_scheduler.gen_context[0].ahead_context_q[6]$_DFFE_PP_/QN`` scheduler issue     +54.8    +54.8 -36.0
7  ``u_scheduler.gen_context[6].next_context_q[3]$_DFFE_PP_/D``  ``u_scheduler.gen_context[6].ahead_context_q[2]$_DFFE_PP_/QN`` scheduler issue     +55.6    +55.6 -36.1
8  ``u_scheduler.accumulator_busy_q[0]$_DFFE_PP_/D``             ``u_scheduler.gen_context[5].head_context_q[9]$_DFFE_PP_/QN``  scheduler issue     +55.9    +55.9 -31.2
9  ``u_scheduler.gen_context[0].next_context_q[12]$_DFFE_PP_/D`` ``u_scheduler.gen_context[0].ahead_context_q[6]$_DFFE_PP_/QN`` scheduler issue     +56.3    +56.3 -36.8
10 ``u_scheduler.bank_read_address[42]$_DFF_P_/D``               ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_/QN``  scheduler issue     +56.9    +56.9 -32.2
== ============================================================= ============================================================== =================== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ================================================================================================================================================================================================
#  Largest stages
== ================================================================================================================================================================================================
1  ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 109.2, ``u_scheduler._14542_ (AO331x1_ASAP7_75t_R)`` 57.3, ``u_scheduler._11015_ (AO32x1_ASAP7_75t_R)`` 55.4
2  ``u_unit_1.gen_lane[4].u_lane.operand_x_q[4]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 158.9, ``u_unit_1.gen_lane[4].u_lane._1710_ (XOR2x2_ASAP7_75t_L)`` 83.4, ``load_slew16448 (BUFx2_ASAP7_75t_L)`` 83.3
3  ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 109.2, ``u_scheduler._14541_ (AO331x1_ASAP7_75t_R)`` 56.8, ``u_scheduler._11015_ (AO32x1_ASAP7_75t_R)`` 55.4
4  ``u_scheduler.gen_context[6].ahead_context_q[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 103.3, ``u_scheduler._13100_ (OA332x1_ASAP7_75t_L)`` 73.0, ``u_scheduler._13809_ (AO332x1_ASAP7_75t_L)`` 64.4
5  ``u_unit_1.gen_lane[1].u_lane.operand_x_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 159.1, ``remap10905 (XOR2x2_ASAP7_75t_SL)`` 94.0, ``u_unit_1.gen_lane[1].u_lane._1623_ (XNOR2x2_ASAP7_75t_L)`` 75.0
6  ``u_scheduler.gen_context[0].ahead_context_q[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 98.4, ``u_scheduler._12027_ (AO32x1_ASAP7_75t_R)`` 56.2, ``u_scheduler._11758_ (XOR2x1_ASAP7_75t_R)`` 48.6
7  ``u_scheduler.gen_context[6].ahead_context_q[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 103.3, ``u_scheduler._10727_ (INVx1_ASAP7_75t_SL)`` 59.3, ``u_scheduler._13123_ (OA332x1_ASAP7_75t_L)`` 57.5
8  ``u_scheduler.gen_context[5].head_context_q[9]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 106.7, ``u_scheduler._13930_ (OA33x2_ASAP7_75t_SL)`` 54.6, ``u_scheduler._12379_ (OA222x2_ASAP7_75t_L)`` 53.9
9  ``u_scheduler.gen_context[0].ahead_context_q[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 98.4, ``u_scheduler._12026_ (AO32x1_ASAP7_75t_R)`` 49.9, ``u_scheduler._15932_ (AO32x1_ASAP7_75t_R)`` 49.2
10 ``u_scheduler.gen_context[5].head_context_q[6]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 109.2, ``u_scheduler._14670_ (AO331x1_ASAP7_75t_R)`` 58.3, ``u_scheduler._11015_ (AO32x1_ASAP7_75t_R)`` 55.4
== ================================================================================================================================================================================================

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
scan shift                 +195.4  12549     +7.2  12549
reset port to synchronizer +353.3  4         none  0
synchronized reset fanout  +115.6  331       +31.0 97
clock-domain crossing      +166.7  80        none  0
ingress port               +76.3   1089      +21.6 673
egress port                +68.1   726       +31.3 339
ring port                  +3973.2 105       +14.8 139
SRAM read to the lanes     +89.9   246       none  0
SRAM read to egress        +88.1   66        none  0
read crossbar select       +126.0  165       +84.5 461
twiddle broadcast          +81.0   171       +85.4 320
twiddle read and expansion +85.3   547       +37.1 549
multiplier XOR tree        +52.1   341       +84.5 192
operand capture            +124.3  613       +66.1 563
butterfly and accumulation +134.6  3072      +20.4 3072
write crossbar             +94.1   2111      +52.5 2105
SRAM write and address     +178.5  2112      +23.7 2112
scheduler issue            +51.6   1634      +19.0 1654
clock gate enables         +92.4   184       +79.3 234
registers and counters     +143.8  91        +32.2 278
skew table                 +180.6  912       +36.9 912
read select issue          +306.2  120       +55.4 120
unit control               +289.6  2         +25.6 32
ingress logic              +127.5  556       +33.1 966
egress logic               none    0         +35.5 454
ring node                  +9405.1 1         +40.2 3
========================== ======= ========= ===== =========

The classes below are within 3% of the 833.3 ps period (25.0 ps). Each is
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

3 Mode shift
============

3.1 Setup at SS
---------------

The ten worst setup endpoints of shift at SS are listed below, slacks and
skew in ps.

== ===================================== ========================================== ===================== ======== ====== ====
#  Endpoint                              Startpoint                                 Class                 Sign-off Own    Skew
== ===================================== ========================================== ===================== ======== ====== ====
1  ``u_regs.code_m[1]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +165.7   +165.7
2  ``u_regs.code_k[3]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +166.0   +166.0
3  ``u_regs.code_m[0]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +166.4   +166.4
4  ``u_regs.code_k[1]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +166.7   +166.7
5  ``u_regs.skew_word_q[3]$_DFFE_PP_/D`` ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +166.7   +166.7
6  ``u_regs.code_m[4]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +167.1   +167.1
7  ``u_regs.code_m[2]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +167.5   +167.5
8  ``u_regs.code_k[0]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +167.8   +167.8
9  ``u_regs.code_k[2]$_DFFE_PP_/D``      ``u_ring.request_data[11]$_DFFE_PP_/QN``   clock-domain crossing +168.4   +168.4
10 ``u_regs.skew_word_q[4]$_DFFE_PP_/D`` ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +169.7   +169.7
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
reset port to synchronizer +353.3  4         none  0
synchronized reset fanout  +4340.6 184       +31.0 97
clock-domain crossing      +165.7  318       none  0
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

The classes below are within 3% of the 833.3 ps period (25.0 ps). Each is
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

4 Agreement of the two sessions
===============================

Own slacks agree with the sign-off's where they differ by less than 0.05 ps,
which is rounding. The paths that differ by more are listed below, in ps.

The last column is the shift of the reference pin's arrival between the two
sessions (section below), early for hold and late for setup.

===== ====== ========================================================== ====================================================== ======== ======= ========== =====
Mode  Corner Endpoint                                                   Startpoint                                             Sign-off Own     Difference Shift
===== ====== ========================================================== ====================================================== ======== ======= ========== =====
func  SS     ``u_egress.output_data_q[252]$_DFFE_PP_/D``                ``m_axis_tready``                                      +68.1    +67.2   -0.90      +0.90
func  SS     ``u_ingress.data_q[923]$_DFFE_PP_/D``                      ``s_axis_tvalid``                                      +76.3    +75.4   -0.90      +0.90
func  SS     ``s_axis_tready``                                          ``u_core_reset.reset_q$_DFF_P_/QN``                    +115.6   +116.5  +0.90      +0.90
func  SS     ``u_egress.spare_data_q[116]$_DFFE_PP_/SI``                ``scan_in[0]``                                         +195.4   +194.5  -0.90      +0.90
func  SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``                  ``core_rst_n``                                         +353.3   +352.4  -0.90      +0.90
func  FF     ``u_ingress.data_q[104]$_DFFE_PP_/D``                      ``s_axis_tdata[104]``                                  +21.6    +22.1   +0.48      +0.47
func  FF     ``u_egress.count_parity$_DFF_P_/D``                        ``m_axis_tready``                                      +31.3    +31.7   +0.47      +0.47
shift SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``                  ``core_rst_n``                                         +353.3   +352.4  -0.90      +0.90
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

15 of the 129 paths timed in both sessions (the listed paths and the worst
of each class) differ, 15 of them from or to a port. 15 of those differ by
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
