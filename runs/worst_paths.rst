..
   ============================================================================
   worst_paths.rst
   Ten worst setup and hold paths of a sign-off run, by class
   ============================================================================

====================================
 Worst paths of the sign-off timing
====================================

This record lists the paths of least slack in the sign-off timing of the
routed layout of run 14. It is read from ``build/signoff/rs_encoder``, a
copy of the output that the sign-off command wrote to
``/var/cache/rs_encoder/build/signoff/slack_probe`` in a run of its slack
check alone (verdict PARTIAL). The sign-off timed the flat netlist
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
operand capture            end ``^u_unit_\d+\.gen_lane\[\d+\]\.u_lane\.operand_[ab]_q``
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

== =============================================== ============================================= =============== ======== ===== =====
#  Endpoint                                        Startpoint                                    Class           Sign-off Own   Skew
== =============================================== ============================================= =============== ======== ===== =====
1  ``u_scheduler.issue_twiddle[9]$_DFF_P_/D``      ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN``      scheduler issue +20.0    +20.0 -41.7
2  ``u_scheduler.bank_read_address[40]$_DFF_P_/D`` ``u_scheduler.oldest_q[0]$_DFFE_PP_/QN``      scheduler issue +23.9    +23.9 -43.1
3  ``u_scheduler.bank_read_address[47]$_DFF_P_/D`` ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN`` scheduler issue +24.1    +24.1 -43.3
4  ``u_scheduler.bank_read_address[45]$_DFF_P_/D`` ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN`` scheduler issue +24.4    +24.4 -43.1
5  ``u_scheduler.bank_read_enable[7]$_DFF_P_/D``   ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN`` scheduler issue +24.9    +24.9 -43.1
6  ``u_scheduler.bank_read_address[36]$_DFF_P_/D`` ``u_scheduler.oldest_q[0]$_DFFE_PP_/QN``      scheduler issue +25.1    +25.1 -43.1
7  ``u_scheduler.bank_read_address[15]$_DFF_P_/D`` ``u_scheduler.oldest_q[0]$_DFFE_PP_/QN``      scheduler issue +25.6    +25.6 -43.4
8  ``u_scheduler.bank_read_address[37]$_DFF_P_/D`` ``u_scheduler.oldest_q[0]$_DFFE_PP_/QN``      scheduler issue +26.6    +26.6 -43.0
9  ``u_scheduler.bank_read_address[46]$_DFF_P_/D`` ``u_ingress.column_m_code_q[0]$_DFFE_PP_/QN`` scheduler issue +26.7    +26.7 -43.1
10 ``u_scheduler.bank_read_address[35]$_DFF_P_/D`` ``u_scheduler.oldest_q[0]$_DFFE_PP_/QN``      scheduler issue +26.9    +26.9 -43.4
== =============================================== ============================================= =============== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== =======================================================================================================================================================================
#  Largest stages
== =======================================================================================================================================================================
1  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 56.6, ``u_scheduler._13419_ (AO22x2_ASAP7_75t_SL)`` 42.9, ``u_scheduler._14092_ (AO32x1_ASAP7_75t_L)`` 40.3
2  ``u_scheduler.oldest_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.0, ``remap11229 (XOR2x2_ASAP7_75t_SL)`` 41.9, ``remap11244 (AO221x2_ASAP7_75t_SL)`` 39.6
3  ``u_ingress.column_m_code_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.5, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 35.6, ``u_scheduler._14164_ (AND3x2_ASAP7_75t_SL)`` 34.4
4  ``u_ingress.column_m_code_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.5, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 35.6, ``u_scheduler._14164_ (AND3x2_ASAP7_75t_SL)`` 34.4
5  ``u_ingress.column_m_code_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.5, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 35.6, ``u_scheduler._14164_ (AND3x2_ASAP7_75t_SL)`` 34.4
6  ``u_scheduler.oldest_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.0, ``remap11157 (AND4x2_ASAP7_75t_SL)`` 37.5, ``remap11249 (OA21x2_ASAP7_75t_SL)`` 34.1
7  ``u_scheduler.oldest_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.0, ``remap11157 (AND4x2_ASAP7_75t_SL)`` 37.5, ``u_scheduler._14386_ (AO332x1_ASAP7_75t_SL)`` 36.0
8  ``u_scheduler.oldest_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.0, ``remap11157 (AND4x2_ASAP7_75t_SL)`` 37.5, ``remap11249 (OA21x2_ASAP7_75t_SL)`` 34.1
9  ``u_ingress.column_m_code_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.5, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 35.6, ``u_scheduler._14164_ (AND3x2_ASAP7_75t_SL)`` 34.4
10 ``u_scheduler.oldest_q[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.0, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 39.0, ``remap11157 (AND4x2_ASAP7_75t_SL)`` 37.5
== =======================================================================================================================================================================

2.2 Hold at FF
--------------

The ten worst hold endpoints of func at FF are listed below, slacks and skew
in ps.

== ============================================== ============================================== ============ ======== ===== =====
#  Endpoint                                       Startpoint                                     Class        Sign-off Own   Skew
== ============================================== ============================================== ============ ======== ===== =====
1  ``u_write_xbar.write_data_q[1829]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1313]$_DFF_P_/QN`` scan shift   +7.7     +7.7  +38.0
2  ``u_write_xbar.write_data_q[1825]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1316]$_DFF_P_/QN`` scan shift   +10.2    +10.2 +38.4
3  ``u_write_xbar.write_data_q[1830]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1314]$_DFF_P_/QN`` scan shift   +10.5    +10.5 +36.5
4  ``u_write_xbar.write_data_q[1794]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1285]$_DFF_P_/QN`` scan shift   +10.5    +10.5 +37.7
5  ``u_egress.count_parity$_DFF_P_/D``            ``m_axis_tready``                              egress port  +10.5    +12.3
6  ``u_ingress.data_q[406]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.2    +12.9
7  ``u_write_xbar.write_data_q[1680]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1948]$_DFF_P_/QN`` scan shift   +11.3    +11.3 +30.5
8  ``u_ingress.data_q[150]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.3    +13.1
9  ``u_ingress.data_q[662]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.4    +13.1
10 ``u_write_xbar.write_data_q[1843]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1334]$_DFF_P_/QN`` scan shift   +11.5    +11.5 +35.7
== ============================================== ============================================== ============ ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ================================================================================================================================
#  Largest stages
== ================================================================================================================================
1  ``u_write_xbar.write_data_q[1313]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.8, ``net to u_write_xbar.write_data_q[1829]$_DFF_P_/SI`` 0.2
2  ``u_write_xbar.write_data_q[1316]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 44.0, ``net to u_write_xbar.write_data_q[1825]$_DFF_P_/SI`` 0.4
3  ``u_write_xbar.write_data_q[1314]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 42.9, ``net to u_write_xbar.write_data_q[1830]$_DFF_P_/SI`` 0.3
4  ``u_write_xbar.write_data_q[1285]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 43.8, ``net to u_write_xbar.write_data_q[1794]$_DFF_P_/SI`` 0.4
5  ``hold17521 (BUFx2_ASAP7_75t_R)`` 16.4, ``u_egress._3794_ (AND2x2_ASAP7_75t_R)`` 16.1, ``input7916 (BUFx12f_ASAP7_75t_SL)`` 9.8
6  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._07031_ (AO32x1_ASAP7_75t_R)`` 16.0, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
7  ``u_write_xbar.write_data_q[1948]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.9, ``net to u_write_xbar.write_data_q[1680]$_DFF_P_/SI`` 0.1
8  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._08661_ (AO32x1_ASAP7_75t_R)`` 16.2, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
9  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._08567_ (AO32x1_ASAP7_75t_R)`` 16.2, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
10 ``u_write_xbar.write_data_q[1334]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 43.1, ``net to u_write_xbar.write_data_q[1843]$_DFF_P_/SI`` 0.3
== ================================================================================================================================

2.3 Classes in func
-------------------

The worst slack of each class over every endpoint of func is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +279.8  12322     +7.7   12322
reset port to synchronizer +333.9  4         none   0
synchronized reset fanout  +146.6  212       +26.0  31
clock-domain crossing      +288.9  59        none   0
ingress port               +68.7   1090      +11.2  577
egress port                +33.6   775       +10.5  291
ring port                  +4001.9 105       +14.5  137
SRAM read to the lanes     +223.5  138       none   0
SRAM read to egress        +111.8  15        none   0
read crossbar select       +119.4  388       +67.9  574
twiddle broadcast          +129.0  73        +88.0  311
twiddle read and expansion +138.5  546       +54.0  549
multiplier XOR tree        +69.4   439       +77.4  201
operand capture            +179.1  500       +58.4  450
butterfly and accumulation +142.9  3072      +16.7  3072
write crossbar             +106.3  2099      +41.1  2112
SRAM write and address     +190.9  2112      +20.3  2112
scheduler issue            +20.0   1589      +17.9  1583
clock gate enables         +158.9  7         +165.0 15
registers and counters     +100.4  86        +31.9  243
skew table                 +184.0  912       +30.1  912
read select issue          +734.0  15        +30.1  15
unit control               +622.1  1         +32.8  33
ingress logic              +151.3  535       +27.8  1047
egress logic               none    0         +35.4  499
ring node                  none    0         +47.8  4
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scheduler issue, setup +20.0 ps, from
  ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` to
  ``u_scheduler.issue_twiddle[9]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` (56.6 ps),
  skew -41.7 ps. The issue decision is one cycle of deep logic from the age
  order and the column code, so a useful-skew buffer on the capture
  registers' leaf clock, or faster cells on the age order's fanout, would
  widen it.
* scan shift, hold +7.7 ps, from
  ``u_write_xbar.write_data_q[1313]$_DFF_P_/QN`` to
  ``u_write_xbar.write_data_q[1829]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_data_q[1313]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.8
  ps), skew +38.0 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* synchronized reset fanout, hold +26.0 ps, from
  ``u_core_reset.reset_q$_DFF_P_/QN`` to
  ``u_scheduler.barrier_q[5]$_DFFE_PP_/D``. Its largest stage is
  ``u_core_reset.reset_q$_DFF_P_ (SDFHx4_ASAP7_75t_SL)`` (24.5 ps), skew
  +24.5 ps. A delay cell on the synchronized reset to the nearest loads
  would widen it.
* ingress port, hold +11.2 ps, from ``s_axis_tdata[150]`` to
  ``u_ingress.data_q[406]$_DFFE_PP_/D``. Its largest stage is ``input8009
  (BUFx2_ASAP7_75t_R)`` (16.2 ps). The inputs' minimum delay of 0 leaves
  only the port buffer and wire, so a delay cell at the worst inputs, or a
  hold margin for the ports in repair, would widen it.
* egress port, hold +10.5 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold17521
  (BUFx2_ASAP7_75t_R)`` (16.4 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +14.5 ps, from ``ring_in_data[25]`` to
  ``u_ring.request_data[25]$_DFFE_PP_/D``. Its largest stage is ``input7934
  (BUFx2_ASAP7_75t_R)`` (17.3 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +16.7 ps, from
  ``u_unit_1.gen_lane[7].u_lane.operand_a_q[10]$_DFF_P_/QN`` to
  ``u_unit_1.gen_lane[7].u_lane.pass_a_q[10]$_DFF_P_/D``. Its largest stage
  is ``u_unit_1.gen_lane[7].u_lane.operand_a_q[10]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (46.3 ps), skew +37.0 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +20.3 ps, from
  ``u_write_xbar.write_data_q[759]$_DFF_P_/QN`` to
  ``gen_bank[2].u_bank.u_sram/wd_in[247]``. Its largest stage is
  ``u_write_xbar.write_data_q[759]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.3 ps),
  skew +36.5 ps. A delay cell ahead of the SRAM's write data and address
  pins would widen it.
* scheduler issue, hold +17.9 ps, from
  ``u_scheduler.stage_bank_a_q[9]$_DFF_P_/QN`` to
  ``u_scheduler.stage_bank_a_q[15]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.stage_bank_a_q[9]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.6 ps),
  skew +26.8 ps. A delay cell ahead of the scheduler's issue registers would
  widen it.
* ingress logic, hold +27.8 ps, from
  ``u_ingress.code_chunks_q[1]$_DFF_P_/QN`` to
  ``u_ingress.stripe_chunks_q[1]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress.code_chunks_q[1]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (50.6 ps),
  skew +25.4 ps. A delay cell between the ingress registers that copy one
  another would widen it.

3 Mode shift
============

3.1 Setup at SS
---------------

The ten worst setup endpoints of shift at SS are listed below, slacks and
skew in ps.

== ======================================== ========================================== ===================== ======== ====== ====
#  Endpoint                                 Startpoint                                 Class                 Sign-off Own    Skew
== ======================================== ========================================== ===================== ======== ====== ====
1  ``u_regs.error_count_q[24]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +225.7   +225.7
2  ``u_regs.error_count_q[19]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +227.2   +227.2
3  ``u_regs.error_count_q[21]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +228.4   +228.4
4  ``u_regs.error_count_q[22]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +228.7   +228.7
5  ``u_regs.error_count_q[26]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +228.7   +228.7
6  ``u_regs.error_count_q[25]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +229.0   +229.0
7  ``u_regs.error_count_q[23]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +229.1   +229.1
8  ``u_regs.error_count_q[20]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +229.3   +229.3
9  ``u_regs.error_count_q[16]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +229.7   +229.7
10 ``u_regs.error_count_q[18]$_DFFE_PP_/D`` ``u_ring.request_address[3]$_DFFE_PP_/QN`` clock-domain crossing +229.8   +229.8
== ======================================== ========================================== ===================== ======== ====== ====

The largest stages of each path, in ps, are listed below.

== ============================================================================================================================================================
#  Largest stages
== ============================================================================================================================================================
1  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
2  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
3  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
4  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
5  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
6  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
7  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
8  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
9  ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
10 ``u_ring.request_address[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 112.0, ``u_regs._1034_ (AND4x1_ASAP7_75t_R)`` 81.7, ``u_regs._1619_ (AND2x2_ASAP7_75t_R)`` 77.8
== ============================================================================================================================================================

3.2 Hold at FF
--------------

The ten worst hold endpoints of shift at FF are listed below, slacks and
skew in ps.

== ============================================== ============================================== ============ ======== ===== =====
#  Endpoint                                       Startpoint                                     Class        Sign-off Own   Skew
== ============================================== ============================================== ============ ======== ===== =====
1  ``u_write_xbar.write_data_q[1829]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1313]$_DFF_P_/QN`` scan shift   +7.7     +7.7  +38.0
2  ``u_write_xbar.write_data_q[1825]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1316]$_DFF_P_/QN`` scan shift   +10.2    +10.2 +38.4
3  ``u_write_xbar.write_data_q[1830]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1314]$_DFF_P_/QN`` scan shift   +10.5    +10.5 +36.5
4  ``u_write_xbar.write_data_q[1794]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1285]$_DFF_P_/QN`` scan shift   +10.5    +10.5 +37.7
5  ``u_egress.count_parity$_DFF_P_/D``            ``m_axis_tready``                              egress port  +10.5    +12.3
6  ``u_ingress.data_q[406]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.2    +12.9
7  ``u_write_xbar.write_data_q[1680]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1948]$_DFF_P_/QN`` scan shift   +11.3    +11.3 +30.5
8  ``u_ingress.data_q[150]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.3    +13.1
9  ``u_ingress.data_q[662]$_DFFE_PP_/D``          ``s_axis_tdata[150]``                          ingress port +11.4    +13.1
10 ``u_write_xbar.write_data_q[1843]$_DFF_P_/SI`` ``u_write_xbar.write_data_q[1334]$_DFF_P_/QN`` scan shift   +11.5    +11.5 +35.7
== ============================================== ============================================== ============ ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ================================================================================================================================
#  Largest stages
== ================================================================================================================================
1  ``u_write_xbar.write_data_q[1313]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.8, ``net to u_write_xbar.write_data_q[1829]$_DFF_P_/SI`` 0.2
2  ``u_write_xbar.write_data_q[1316]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 44.0, ``net to u_write_xbar.write_data_q[1825]$_DFF_P_/SI`` 0.4
3  ``u_write_xbar.write_data_q[1314]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 42.9, ``net to u_write_xbar.write_data_q[1830]$_DFF_P_/SI`` 0.3
4  ``u_write_xbar.write_data_q[1285]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 43.8, ``net to u_write_xbar.write_data_q[1794]$_DFF_P_/SI`` 0.4
5  ``hold17521 (BUFx2_ASAP7_75t_R)`` 16.4, ``u_egress._3794_ (AND2x2_ASAP7_75t_R)`` 16.1, ``input7916 (BUFx12f_ASAP7_75t_SL)`` 9.8
6  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._07031_ (AO32x1_ASAP7_75t_R)`` 16.0, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
7  ``u_write_xbar.write_data_q[1948]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.9, ``net to u_write_xbar.write_data_q[1680]$_DFF_P_/SI`` 0.1
8  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._08661_ (AO32x1_ASAP7_75t_R)`` 16.2, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
9  ``input8009 (BUFx2_ASAP7_75t_R)`` 16.2, ``u_ingress._08567_ (AO32x1_ASAP7_75t_R)`` 16.2, ``hold17594 (BUFx2_ASAP7_75t_R)`` 13.7
10 ``u_write_xbar.write_data_q[1334]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 43.1, ``net to u_write_xbar.write_data_q[1843]$_DFF_P_/SI`` 0.3
== ================================================================================================================================

3.3 Classes in shift
--------------------

The worst slack of each class over every endpoint of shift is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +4047.8 12322     +7.7   12322
scan enable                +3469.8 12350     +59.4  12350
reset port to synchronizer +333.9  4         none   0
synchronized reset fanout  +4421.8 78        +26.0  31
clock-domain crossing      +225.7  279       none   0
ingress port               +4234.4 1090      +11.2  577
egress port                +4244.2 792       +10.5  291
ring port                  +4001.9 105       +14.5  137
SRAM read to the lanes     +9014.1 138       none   0
read crossbar select       +8978.5 386       +67.9  574
twiddle broadcast          +8919.6 73        +88.0  311
twiddle read and expansion +8929.2 546       +54.0  549
multiplier XOR tree        +8860.0 439       +77.4  201
operand capture            +8969.8 500       +58.4  450
butterfly and accumulation +8933.5 3072      +16.7  3072
write crossbar             +8896.9 2099      +41.1  2112
SRAM write and address     +8981.5 2112      +20.3  2112
scheduler issue            +8810.6 1589      +17.9  1583
clock gate enables         +8949.6 7         +165.0 15
registers and counters     none    0         +31.9  243
skew table                 +8974.6 912       +30.1  912
read select issue          +9524.7 15        +30.1  15
unit control               +9412.7 1         +32.8  33
ingress logic              +8942.0 535       +27.8  1047
egress logic               none    0         +35.4  499
ring node                  none    0         +47.8  4
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scan shift, hold +7.7 ps, from
  ``u_write_xbar.write_data_q[1313]$_DFF_P_/QN`` to
  ``u_write_xbar.write_data_q[1829]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_data_q[1313]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (41.8
  ps), skew +38.0 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* synchronized reset fanout, hold +26.0 ps, from
  ``u_core_reset.reset_q$_DFF_P_/QN`` to
  ``u_scheduler.barrier_q[5]$_DFFE_PP_/D``. Its largest stage is
  ``u_core_reset.reset_q$_DFF_P_ (SDFHx4_ASAP7_75t_SL)`` (24.5 ps), skew
  +24.5 ps. A delay cell on the synchronized reset to the nearest loads
  would widen it.
* ingress port, hold +11.2 ps, from ``s_axis_tdata[150]`` to
  ``u_ingress.data_q[406]$_DFFE_PP_/D``. Its largest stage is ``input8009
  (BUFx2_ASAP7_75t_R)`` (16.2 ps). The inputs' minimum delay of 0 leaves
  only the port buffer and wire, so a delay cell at the worst inputs, or a
  hold margin for the ports in repair, would widen it.
* egress port, hold +10.5 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold17521
  (BUFx2_ASAP7_75t_R)`` (16.4 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +14.5 ps, from ``ring_in_data[25]`` to
  ``u_ring.request_data[25]$_DFFE_PP_/D``. Its largest stage is ``input7934
  (BUFx2_ASAP7_75t_R)`` (17.3 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +16.7 ps, from
  ``u_unit_1.gen_lane[7].u_lane.operand_a_q[10]$_DFF_P_/QN`` to
  ``u_unit_1.gen_lane[7].u_lane.pass_a_q[10]$_DFF_P_/D``. Its largest stage
  is ``u_unit_1.gen_lane[7].u_lane.operand_a_q[10]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (46.3 ps), skew +37.0 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +20.3 ps, from
  ``u_write_xbar.write_data_q[759]$_DFF_P_/QN`` to
  ``gen_bank[2].u_bank.u_sram/wd_in[247]``. Its largest stage is
  ``u_write_xbar.write_data_q[759]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.3 ps),
  skew +36.5 ps. A delay cell ahead of the SRAM's write data and address
  pins would widen it.
* scheduler issue, hold +17.9 ps, from
  ``u_scheduler.stage_bank_a_q[9]$_DFF_P_/QN`` to
  ``u_scheduler.stage_bank_a_q[15]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.stage_bank_a_q[9]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.6 ps),
  skew +26.8 ps. A delay cell ahead of the scheduler's issue registers would
  widen it.
* ingress logic, hold +27.8 ps, from
  ``u_ingress.code_chunks_q[1]$_DFF_P_/QN`` to
  ``u_ingress.stripe_chunks_q[1]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress.code_chunks_q[1]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (50.6 ps),
  skew +25.4 ps. A delay cell between the ingress registers that copy one
  another would widen it.

4 Agreement of the two sessions
===============================

Own slacks agree with the sign-off's where they differ by less than 0.05 ps,
which is rounding. The paths that differ by more are listed below, in ps.

The last column is the shift of the reference pin's arrival between the two
sessions (section below), early for hold and late for setup.

===== ====== ================================================== ====================================================== ======== ======= ========== =====
Mode  Corner Endpoint                                           Startpoint                                             Sign-off Own     Difference Shift
===== ====== ================================================== ====================================================== ======== ======= ========== =====
func  SS     ``u_egress.spare_data_q[155]$_DFFE_PP_/D``         ``m_axis_tready``                                      +33.6    +33.7   +0.09      -0.09
func  SS     ``u_ingress.shard_q[0]$_DFFE_PP_/D``               ``s_axis_tuser[1]``                                    +68.7    +68.8   +0.09      -0.09
func  SS     ``u_egress.output_data_q[4]$_DFFE_PP_/SI``         ``scan_in[0]``                                         +279.8   +279.9  +0.09      -0.09
func  SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``          ``core_rst_n``                                         +333.9   +334.0  +0.09      -0.09
func  FF     ``u_egress.count_parity$_DFF_P_/D``                ``m_axis_tready``                                      +10.5    +12.3   +1.77      +1.77
func  FF     ``u_ingress.data_q[406]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.2    +12.9   +1.77      +1.77
func  FF     ``u_ingress.data_q[150]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.3    +13.1   +1.77      +1.77
func  FF     ``u_ingress.data_q[662]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.4    +13.1   +1.77      +1.77
shift SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``          ``core_rst_n``                                         +333.9   +334.0  +0.09      -0.09
shift SS     ``u_write_xbar.gen_bank[1].u_clock_gate.u_icg/SE`` ``scan_en``                                            +3469.8  +3469.9 +0.09      -0.09
shift SS     ``scan_out[5]``                                    ``u_unit_0.gen_lane[0].u_lane.pass_a_q[0]$_DFF_P_/QN`` +4047.8  +4047.7 -0.09      -0.09
shift SS     ``u_ingress.shard_q[0]$_DFFE_PP_/D``               ``s_axis_tuser[1]``                                    +4234.4  +4234.5 +0.10      -0.09
shift SS     ``u_egress.spare_data_q[155]$_DFFE_PP_/D``         ``m_axis_tready``                                      +4244.2  +4244.3 +0.10      -0.09
shift SS     ``m_axis_tvalid``                                  ``u_core_reset.reset_q$_DFF_P_/QN``                    +4421.8  +4421.7 -0.10      -0.09
shift FF     ``u_egress.count_parity$_DFF_P_/D``                ``m_axis_tready``                                      +10.5    +12.3   +1.77      +1.77
shift FF     ``u_ingress.data_q[406]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.2    +12.9   +1.77      +1.77
shift FF     ``u_ingress.data_q[150]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.3    +13.1   +1.77      +1.77
shift FF     ``u_ingress.data_q[662]$_DFFE_PP_/D``              ``s_axis_tdata[150]``                                  +11.4    +13.1   +1.77      +1.77
===== ====== ================================================== ====================================================== ======== ======= ========== =====

The port budgets count from a reference pin that the SDC's helper picks in
each session, the register nearest the mean clock arrival. The pins of both
sessions are listed below, with the early and late clock arrival at each in
the own session and the gap between the two pins' mean arrivals, in ps.
Setup paths from and to ports move with the late arrival and hold paths with
the early one.

===== ====== ======== ======================================================= ================ ========================================================== ================ ========
Mode  Corner Clock    Own pin                                                 Arrival          Sign-off pin                                               Arrival          Mean gap
===== ====== ======== ======================================================= ================ ========================================================== ================ ========
func  SS     core_clk ``u_unit_0.gen_lane[7].u_lane.pass_x_q[0]$_DFF_P_/CLK`` 265.29 to 309.07 ``u_unit_0.gen_lane[3].u_lane.pass_a_q[10]$_DFF_P_/CLK``   265.20 to 309.16 0.002
func  SS     ring_clk ``u_ring.request_data[12]$_DFFE_PP_/CLK``               115.62 to 135.03 ``u_ring.request_data[12]$_DFFE_PP_/CLK``                  115.62 to 135.03 0.000
func  FF     core_clk ``u_ingress.data_q[793]$_DFFE_PP_/CLK``                 168.26 to 193.43 ``u_unit_1.gen_lane[3].u_lane.operand_a_q[0]$_DFF_P_/CLK`` 166.49 to 195.20 0.001
func  FF     ring_clk ``u_ring.request_write$_DFFE_PP_/CLK``                  71.03 to 83.11   ``u_ring.request_write$_DFFE_PP_/CLK``                     71.03 to 83.11   0.000
shift SS     core_clk ``u_unit_0.gen_lane[7].u_lane.pass_x_q[0]$_DFF_P_/CLK`` 265.29 to 309.07 ``u_unit_0.gen_lane[3].u_lane.pass_a_q[10]$_DFF_P_/CLK``   265.20 to 309.16 0.002
shift SS     ring_clk ``u_ring.request_data[12]$_DFFE_PP_/CLK``               115.62 to 135.03 ``u_ring.request_data[12]$_DFFE_PP_/CLK``                  115.62 to 135.03 0.000
shift FF     core_clk ``u_ingress.data_q[793]$_DFFE_PP_/CLK``                 168.26 to 193.43 ``u_unit_1.gen_lane[3].u_lane.operand_a_q[0]$_DFF_P_/CLK`` 166.49 to 195.20 0.001
shift FF     ring_clk ``u_ring.request_write$_DFFE_PP_/CLK``                  71.03 to 83.11   ``u_ring.request_write$_DFFE_PP_/CLK``                     71.03 to 83.11   0.000
===== ====== ======== ======================================================= ================ ========================================================== ================ ========

18 of the 124 paths timed in both sessions (the listed paths and the worst
of each class) differ, 18 of them from or to a port. 18 of those differ by
the shift of the reference pin's arrival to within 0.05 ps (early for hold,
late for setup), so their cause is the pick of the reference pin. The pins
of the two sessions are at most 0.002 ps apart in mean arrival, a near tie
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
