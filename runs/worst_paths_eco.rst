..
   ============================================================================
   worst_paths_eco.rst
   Ten worst setup and hold paths of a sign-off run, by class
   ============================================================================

====================================
 Worst paths of the sign-off timing
====================================

This record lists the paths of least slack in the sign-off timing of the ECO
layout of run 24. It is read from the sign-off command's output in
``build/signoff/eco`` in a run of the checks lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels,
goals, faults, record (verdict PASS). The sign-off timed the flat netlist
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

== =============================================== ======================================== =============== ======== ===== =====
#  Endpoint                                        Startpoint                               Class           Sign-off Own   Skew
== =============================================== ======================================== =============== ======== ===== =====
1  ``u_scheduler.bank_read_address[38]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +17.3    +17.3 -36.9
2  ``u_scheduler.bank_read_address[36]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +17.4    +17.4 -36.9
3  ``u_scheduler.bank_read_address[0]$_DFF_P_/D``  ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +17.6    +17.6 -36.1
4  ``u_scheduler.bank_read_address[29]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +19.2    +19.2 -38.2
5  ``u_scheduler.bank_read_address[37]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +20.6    +20.6 -36.9
6  ``u_scheduler.bank_read_address[27]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +21.7    +21.7 -38.1
7  ``u_scheduler.bank_read_address[14]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +21.8    +21.8 -37.0
8  ``u_scheduler.bank_read_address[12]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +22.5    +22.5 -36.1
9  ``u_scheduler.bank_read_address[32]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +23.0    +23.0 -36.7
10 ``u_scheduler.bank_read_address[39]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +23.3    +23.3 -36.9
== =============================================== ======================================== =============== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== =========================================================================================================================================================================
#  Largest stages
== =========================================================================================================================================================================
1  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.3, ``u_scheduler._11991_ (XNOR2x2_ASAP7_75t_SL)`` 43.5, ``u_scheduler._13196_ (AO32x2_ASAP7_75t_SL)`` 43.1
2  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.3, ``u_scheduler._11991_ (XNOR2x2_ASAP7_75t_SL)`` 43.5, ``u_scheduler._13196_ (AO32x2_ASAP7_75t_SL)`` 43.1
3  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11353 (AO222x2_ASAP7_75t_SL)`` 38.3, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7
4  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 42.9, ``remap11262 (AO32x2_ASAP7_75t_SL)`` 37.0
5  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.3, ``u_scheduler._11991_ (XNOR2x2_ASAP7_75t_SL)`` 43.5, ``u_scheduler._13196_ (AO32x2_ASAP7_75t_SL)`` 43.1
6  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 42.9, ``remap11262 (AO32x2_ASAP7_75t_SL)`` 37.0
7  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``u_scheduler._14295_ (AO332x1_ASAP7_75t_SL)`` 35.7, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7
8  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7, ``u_scheduler._14307_ (AO332x1_ASAP7_75t_SL)`` 35.7
9  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 55.3, ``remap11306 (AO221x2_ASAP7_75t_SL)`` 48.0, ``remap11232 (XOR2x2_ASAP7_75t_SL)`` 44.2
10 ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 57.0, ``remap11325 (OR3x2_ASAP7_75t_SL)`` 42.0, ``u_scheduler._12692_ (OA332x1_ASAP7_75t_SL)`` 41.1
== =========================================================================================================================================================================

2.2 Hold at FF
--------------

The ten worst hold endpoints of func at FF are listed below, slacks and skew
in ps.

== ================================================================== ============================================================ ========== ======== ===== =====
#  Endpoint                                                           Startpoint                                                   Class      Sign-off Own   Skew
== ================================================================== ============================================================ ========== ======== ===== =====
1  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[18]$_DFF_P_/QN``              scan shift +12.8    +12.8 +26.7
2  ``u_scheduler.stage_row_b_q[16]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[20]$_DFF_P_/QN``              scan shift +12.9    +12.9 +26.9
3  ``u_ingress.data_q[283]$_DFFE_PP_/SI``                             ``u_ingress.data_q[288]$_DFFE_PP_/QN``                       scan shift +13.1    +13.1 +28.9
4  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` scan shift +13.6    +13.6 +28.1
5  ``u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI``          ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_/QN``      scan shift +13.7    +13.7 +27.6
6  ``u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI``       ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_/QN`` scan shift +13.7    +13.7 +23.6
7  ``u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI``        ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_/QN`` scan shift +13.8    +13.8 +24.3
8  ``u_ingress.chunks_q[3]$_DFFE_PP_/SI``                             ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_/QN``  scan shift +13.8    +13.8 +28.2
9  ``u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI``       ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_/QN`` scan shift +13.8    +13.8 +23.6
10 ``u_egress.spare_data_q[59]$_DFFE_PP_/SI``                         ``u_unit_1.fold_e1_q$_DFF_P_/QN``                            scan shift +13.9    +13.9 +24.1
== ================================================================== ============================================================ ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ==================================================================================================================================================================
#  Largest stages
== ==================================================================================================================================================================
1  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.2, ``net to u_scheduler.stage_row_a_q[52]$_DFF_P_/SI`` 0.1
2  ``u_write_xbar.write_address_q[20]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_scheduler.stage_row_b_q[16]$_DFF_P_/SI`` 0.2
3  ``u_ingress.data_q[288]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_ingress.data_q[283]$_DFFE_PP_/SI`` 0.2
4  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.4, ``net to u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` 0.4
5  ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.6, ``net to u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI`` 0.1
6  ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.5, ``net to u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI`` 0.2
7  ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.7, ``net to u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI`` 0.2
8  ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.9, ``net to u_ingress.chunks_q[3]$_DFFE_PP_/SI`` 0.4
9  ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI`` 0.2
10 ``u_unit_1.fold_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.5, ``net to u_egress.spare_data_q[59]$_DFFE_PP_/SI`` 0.1
== ==================================================================================================================================================================

2.3 Classes in func
-------------------

The worst slack of each class over every endpoint of func is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +260.9  12322     +12.8  12322
reset port to synchronizer +404.0  4         none   0
synchronized reset fanout  +110.1  396       +32.7  24
clock-domain crossing      +127.3  67        none   0
ingress port               +68.3   1090      +20.0  534
egress port                +63.6   681       +17.5  296
ring port                  +4006.4 105       +15.7  137
SRAM read to the lanes     +294.9  165       none   0
SRAM read to egress        +106.7  33        none   0
read crossbar select       +79.7   612       +77.4  536
twiddle broadcast          +111.6  110       +100.9 330
twiddle read and expansion +120.5  545       +36.4  550
multiplier XOR tree        +41.8   402       +99.9  182
operand capture            +146.3  325       +66.1  488
butterfly and accumulation +174.2  3072      +22.0  3072
write crossbar             +127.0  2097      +47.8  2112
SRAM write and address     +181.6  2112      +23.6  2112
scheduler issue            +17.3   1588      +18.5  1591
clock gate enables         +34.6   68        +81.4  284
registers and counters     +78.9   109       +31.9  239
skew table                 +192.0  912       +41.0  912
read select issue          +722.8  15        +21.1  15
unit control               none    0         +27.7  33
ingress logic              +129.1  535       +27.0  1091
egress logic               none    0         +32.3  496
ring node                  none    0         +46.1  5
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scheduler issue, setup +17.3 ps, from ``u_ingress.active_q$_DFFE_PP_/QN``
  to ``u_scheduler.bank_read_address[38]$_DFF_P_/D``. Its largest stage is
  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` (55.3 ps), skew
  -36.9 ps. The issue decision is one cycle of deep logic from the age order
  and the column code, so a useful-skew buffer on the capture registers'
  leaf clock, or faster cells on the age order's fanout, would widen it.
* scan shift, hold +12.8 ps, from
  ``u_write_xbar.write_address_q[18]$_DFF_P_/QN`` to
  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.2
  ps), skew +26.7 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* ingress port, hold +20.0 ps, from ``s_axis_tdata[179]`` to
  ``u_ingress.data_q[435]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress._06675_ (AO32x1_ASAP7_75t_R)`` (23.0 ps). The inputs' minimum
  delay of 0 leaves only the port buffer and wire, so a delay cell at the
  worst inputs, or a hold margin for the ports in repair, would widen it.
* egress port, hold +17.5 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold15657
  (BUFx4_ASAP7_75t_R)`` (16.0 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +15.7 ps, from ``ring_in_data[31]`` to
  ``u_ring.request_data[31]$_DFFE_PP_/D``. Its largest stage is ``input7941
  (BUFx2_ASAP7_75t_R)`` (17.6 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +22.0 ps, from
  ``u_unit_0.gen_lane[5].u_lane.operand_a_q[5]$_DFF_P_/QN`` to
  ``u_unit_0.gen_lane[5].u_lane.pass_a_q[5]$_DFF_P_/D``. Its largest stage
  is ``u_unit_0.gen_lane[5].u_lane.operand_a_q[5]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (45.5 ps), skew +29.4 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +23.6 ps, from
  ``u_write_xbar.write_data_q[1017]$_DFF_P_/QN`` to
  ``gen_bank[3].u_bank.u_sram/wd_in[249]``. Its largest stage is
  ``u_write_xbar.write_data_q[1017]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (42.0
  ps), skew +21.2 ps. A delay cell ahead of the SRAM's write data and
  address pins would widen it.
* scheduler issue, hold +18.5 ps, from
  ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_/QN`` to
  ``u_scheduler.gen_context[5].head_context_q[39]$_DFF_P_/D``. Its largest
  stage is ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.0 ps), skew +23.1 ps. A delay cell ahead of the
  scheduler's issue registers would widen it.
* read select issue, hold +21.1 ps, from
  ``u_scheduler.read_select[8]$_DFF_P_/QN`` to
  ``u_read_xbar.select_q[8]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.read_select[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (39.8 ps),
  skew +21.0 ps. A delay cell ahead of the select registers would widen it.
* unit control, hold +27.7 ps, from
  ``u_scheduler.issue_accumulate[0]$_DFF_P_/QN`` to
  ``u_unit_0.accumulate_e0_q$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.issue_accumulate[0]$_DFF_P_ (SDFHx2_ASAP7_75t_R)`` (42.2
  ps), skew +16.8 ps. A delay cell ahead of the unit's control registers
  would widen it.
* ingress logic, hold +27.0 ps, from
  ``u_ingress.column_end_q[3]$_DFFE_PP_/QN`` to
  ``u_ingress.column_end_q[3]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress.column_end_q[3]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` (26.4 ps),
  skew +22.9 ps. A delay cell between the ingress registers that copy one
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
1  ``u_regs.response_data[0]$_DFFE_PP_/D``  ``u_ring.request_address[0]$_DFFE_PP_/QN`` clock-domain crossing +127.3   +127.3
2  ``u_regs.response_data[2]$_DFFE_PP_/D``  ``u_ring.request_address[0]$_DFFE_PP_/QN`` clock-domain crossing +135.8   +135.8
3  ``u_regs.response_data[30]$_DFFE_PP_/D`` ``u_ring.request_address[0]$_DFFE_PP_/QN`` clock-domain crossing +139.9   +139.9
4  ``u_regs.response_data[19]$_DFFE_PP_/D`` ``u_ring.request_address[5]$_DFFE_PP_/QN`` clock-domain crossing +146.4   +146.4
5  ``u_regs.response_data[18]$_DFFE_PP_/D`` ``u_ring.request_address[4]$_DFFE_PP_/QN`` clock-domain crossing +150.6   +150.6
6  ``u_regs.response_data[22]$_DFFE_PP_/D`` ``u_ring.request_address[4]$_DFFE_PP_/QN`` clock-domain crossing +150.9   +150.9
7  ``u_regs.response_data[17]$_DFFE_PP_/D`` ``u_ring.request_address[5]$_DFFE_PP_/QN`` clock-domain crossing +157.0   +157.0
8  ``u_regs.response_data[16]$_DFFE_PP_/D`` ``u_ring.request_address[5]$_DFFE_PP_/QN`` clock-domain crossing +157.7   +157.7
9  ``u_regs.response_data[25]$_DFFE_PP_/D`` ``u_ring.request_address[5]$_DFFE_PP_/QN`` clock-domain crossing +157.8   +157.8
10 ``u_regs.response_data[28]$_DFFE_PP_/D`` ``u_ring.request_address[5]$_DFFE_PP_/QN`` clock-domain crossing +161.8   +161.8
== ======================================== ========================================== ===================== ======== ====== ====

The largest stages of each path, in ps, are listed below.

== ======================================================================================================================================================================
#  Largest stages
== ======================================================================================================================================================================
1  ``u_ring.request_address[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 147.5, ``u_regs.eco__1780_ (OA332x1_ASAP7_75t_R)`` 104.0, ``u_regs.eco__1750_ (OR3x1_ASAP7_75t_R)`` 96.5
2  ``u_ring.request_address[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 147.5, ``u_regs.eco__1791_ (OA332x1_ASAP7_75t_R)`` 96.6, ``u_regs.eco__1750_ (OR3x1_ASAP7_75t_R)`` 96.5
3  ``u_ring.request_address[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 147.5, ``u_regs.eco__2067_ (OA332x1_ASAP7_75t_R)`` 101.3, ``u_regs.eco__2613_ (AND5x1_ASAP7_75t_L)`` 69.2
4  ``u_ring.request_address[5]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 138.8, ``u_regs.eco__1941_ (OR2x4_ASAP7_75t_L)`` 80.0, ``u_regs.eco__1558_ (AND2x2_ASAP7_75t_R)`` 72.7
5  ``u_ring.request_address[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 119.3, ``u_regs.eco__2036_ (OA332x1_ASAP7_75t_R)`` 98.6, ``u_regs.eco__2037_ (OA211x2_ASAP7_75t_R)`` 91.4
6  ``u_ring.request_address[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 119.3, ``u_regs.eco__2300_ (OA332x1_ASAP7_75t_R)`` 97.7, ``u_regs.eco__1553_ (OR3x2_ASAP7_75t_L)`` 91.3
7  ``u_ring.request_address[5]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 138.8, ``load_slew19253 (BUFx3_ASAP7_75t_R)`` 84.6, ``u_regs.eco__1758_ (OA332x1_ASAP7_75t_L)`` 76.1
8  ``u_ring.request_address[5]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 138.8, ``u_regs.eco__1757_ (OA332x1_ASAP7_75t_R)`` 95.0, ``load_slew19253 (BUFx3_ASAP7_75t_R)`` 84.6
9  ``u_ring.request_address[5]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 141.8, ``load_slew19253 (BUFx3_ASAP7_75t_R)`` 96.4, ``u_regs.eco__1767_ (OA332x2_ASAP7_75t_R)`` 80.2
10 ``u_ring.request_address[5]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 138.8, ``load_slew19253 (BUFx3_ASAP7_75t_R)`` 84.6, ``u_regs.eco__1770_ (OA332x2_ASAP7_75t_L)`` 80.5
== ======================================================================================================================================================================

3.2 Hold at FF
--------------

The ten worst hold endpoints of shift at FF are listed below, slacks and
skew in ps.

== ================================================================== ============================================================ ========== ======== ===== =====
#  Endpoint                                                           Startpoint                                                   Class      Sign-off Own   Skew
== ================================================================== ============================================================ ========== ======== ===== =====
1  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[18]$_DFF_P_/QN``              scan shift +12.8    +12.8 +26.7
2  ``u_scheduler.stage_row_b_q[16]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[20]$_DFF_P_/QN``              scan shift +12.9    +12.9 +26.9
3  ``u_ingress.data_q[283]$_DFFE_PP_/SI``                             ``u_ingress.data_q[288]$_DFFE_PP_/QN``                       scan shift +13.1    +13.1 +28.9
4  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` scan shift +13.6    +13.6 +28.1
5  ``u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI``          ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_/QN``      scan shift +13.7    +13.7 +27.6
6  ``u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI``       ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_/QN`` scan shift +13.7    +13.7 +23.6
7  ``u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI``        ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_/QN`` scan shift +13.8    +13.8 +24.3
8  ``u_ingress.chunks_q[3]$_DFFE_PP_/SI``                             ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_/QN``  scan shift +13.8    +13.8 +28.2
9  ``u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI``       ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_/QN`` scan shift +13.8    +13.8 +23.6
10 ``u_egress.spare_data_q[59]$_DFFE_PP_/SI``                         ``u_unit_1.fold_e1_q$_DFF_P_/QN``                            scan shift +13.9    +13.9 +24.1
== ================================================================== ============================================================ ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ==================================================================================================================================================================
#  Largest stages
== ==================================================================================================================================================================
1  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.2, ``net to u_scheduler.stage_row_a_q[52]$_DFF_P_/SI`` 0.1
2  ``u_write_xbar.write_address_q[20]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_scheduler.stage_row_b_q[16]$_DFF_P_/SI`` 0.2
3  ``u_ingress.data_q[288]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_ingress.data_q[283]$_DFFE_PP_/SI`` 0.2
4  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.4, ``net to u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` 0.4
5  ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.6, ``net to u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI`` 0.1
6  ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.5, ``net to u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI`` 0.2
7  ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.7, ``net to u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI`` 0.2
8  ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.9, ``net to u_ingress.chunks_q[3]$_DFFE_PP_/SI`` 0.4
9  ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI`` 0.2
10 ``u_unit_1.fold_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.5, ``net to u_egress.spare_data_q[59]$_DFFE_PP_/SI`` 0.1
== ==================================================================================================================================================================

3.3 Classes in shift
--------------------

The worst slack of each class over every endpoint of shift is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +4026.5 12322     +12.8  12322
scan enable                +3631.2 12621     +67.1  12621
reset port to synchronizer +404.0  4         none   0
synchronized reset fanout  +4434.1 293       +32.7  24
clock-domain crossing      +127.3  279       none   0
ingress port               +4233.9 1090      +20.0  534
egress port                +4274.2 792       +17.5  296
ring port                  +4006.4 105       +15.7  137
SRAM read to the lanes     +9085.5 165       none   0
read crossbar select       +8929.7 534       +77.4  536
twiddle broadcast          +8902.2 110       +100.9 330
twiddle read and expansion +8911.1 545       +36.4  550
multiplier XOR tree        +8832.4 402       +99.9  182
operand capture            +8936.9 325       +66.1  488
butterfly and accumulation +8964.9 3072      +22.0  3072
write crossbar             +8917.6 2097      +47.8  2112
SRAM write and address     +8972.2 2112      +23.6  2112
scheduler issue            +8807.9 1588      +18.5  1591
clock gate enables         +8825.2 68        +81.4  284
registers and counters     none    0         +31.9  239
skew table                 +8982.6 912       +41.0  912
read select issue          +9513.4 15        +21.1  15
unit control               none    0         +27.7  33
ingress logic              +8919.7 535       +27.0  1091
egress logic               none    0         +32.3  496
ring node                  none    0         +46.1  5
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scan shift, hold +12.8 ps, from
  ``u_write_xbar.write_address_q[18]$_DFF_P_/QN`` to
  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``. Its largest stage is
  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (40.2
  ps), skew +26.7 ps. Only a clock-to-output and a short wire separate
  neighbouring flops of a chain, and a chain that steps between two
  clock-gate branches also sees their skew, so hold repair with a margin on
  the SI pins, or stitching that keeps each branch's flops together, would
  widen it.
* ingress port, hold +20.0 ps, from ``s_axis_tdata[179]`` to
  ``u_ingress.data_q[435]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress._06675_ (AO32x1_ASAP7_75t_R)`` (23.0 ps). The inputs' minimum
  delay of 0 leaves only the port buffer and wire, so a delay cell at the
  worst inputs, or a hold margin for the ports in repair, would widen it.
* egress port, hold +17.5 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold15657
  (BUFx4_ASAP7_75t_R)`` (16.0 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +15.7 ps, from ``ring_in_data[31]`` to
  ``u_ring.request_data[31]$_DFFE_PP_/D``. Its largest stage is ``input7941
  (BUFx2_ASAP7_75t_R)`` (17.6 ps). A delay cell at the ring pins would widen
  it.
* butterfly and accumulation, hold +22.0 ps, from
  ``u_unit_0.gen_lane[5].u_lane.operand_a_q[5]$_DFF_P_/QN`` to
  ``u_unit_0.gen_lane[5].u_lane.pass_a_q[5]$_DFF_P_/D``. Its largest stage
  is ``u_unit_0.gen_lane[5].u_lane.operand_a_q[5]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (45.5 ps), skew +29.4 ps. The edge-2 registers copy
  the operands with no logic between (pa takes op_a), so a delay cell on
  those copies would widen it.
* SRAM write and address, hold +23.6 ps, from
  ``u_write_xbar.write_data_q[1017]$_DFF_P_/QN`` to
  ``gen_bank[3].u_bank.u_sram/wd_in[249]``. Its largest stage is
  ``u_write_xbar.write_data_q[1017]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (42.0
  ps), skew +21.2 ps. A delay cell ahead of the SRAM's write data and
  address pins would widen it.
* scheduler issue, hold +18.5 ps, from
  ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_/QN`` to
  ``u_scheduler.gen_context[5].head_context_q[39]$_DFF_P_/D``. Its largest
  stage is ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.0 ps), skew +23.1 ps. A delay cell ahead of the
  scheduler's issue registers would widen it.
* read select issue, hold +21.1 ps, from
  ``u_scheduler.read_select[8]$_DFF_P_/QN`` to
  ``u_read_xbar.select_q[8]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.read_select[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` (39.8 ps),
  skew +21.0 ps. A delay cell ahead of the select registers would widen it.
* unit control, hold +27.7 ps, from
  ``u_scheduler.issue_accumulate[0]$_DFF_P_/QN`` to
  ``u_unit_0.accumulate_e0_q$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.issue_accumulate[0]$_DFF_P_ (SDFHx2_ASAP7_75t_R)`` (42.2
  ps), skew +16.8 ps. A delay cell ahead of the unit's control registers
  would widen it.
* ingress logic, hold +27.0 ps, from
  ``u_ingress.column_end_q[3]$_DFFE_PP_/QN`` to
  ``u_ingress.column_end_q[3]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress.column_end_q[3]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` (26.4 ps),
  skew +22.9 ps. A delay cell between the ingress registers that copy one
  another would widen it.

4 Agreement of the two sessions
===============================

Own slacks agree with the sign-off's where they differ by less than 0.05 ps,
which is rounding. The paths that differ by more are listed below, in ps.

The last column is the shift of the reference pin's arrival between the two
sessions (section below), early for hold and late for setup.

===== ====== ================================================ ============================================= ======== ======= ========== =====
Mode  Corner Endpoint                                         Startpoint                                    Sign-off Own     Difference Shift
===== ====== ================================================ ============================================= ======== ======= ========== =====
func  SS     ``u_egress.spare_data_q[136]$_DFFE_PP_/D``       ``m_axis_tready``                             +63.6    +64.1   +0.47      -0.47
func  SS     ``u_ingress.count_q[2]$_DFF_P_/D``               ``s_axis_tvalid``                             +68.3    +68.7   +0.47      -0.47
func  SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``        ``core_rst_n``                                +404.0   +404.5  +0.47      -0.47
shift SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``        ``core_rst_n``                                +404.0   +404.5  +0.47      -0.47
shift SS     ``clone_2_u_unit_0_u_accumulator_gate_u_icg/SE`` ``scan_en``                                   +3631.2  +3631.7 +0.47      -0.47
shift SS     ``scan_out[6]``                                  ``u_write_xbar.write_data_q[512]$_DFF_P_/QN`` +4026.5  +4026.0 -0.47      -0.47
shift SS     ``u_ingress.count_q[2]$_DFF_P_/D``               ``s_axis_tvalid``                             +4233.9  +4234.4 +0.47      -0.47
shift SS     ``u_egress.spare_data_q[136]$_DFFE_PP_/D``       ``m_axis_tready``                             +4274.2  +4274.7 +0.47      -0.47
===== ====== ================================================ ============================================= ======== ======= ========== =====

The port budgets count from a reference pin that the SDC's helper picks in
each session, the register nearest the mean clock arrival. The pins of both
sessions are listed below, with the early and late clock arrival at each in
the own session and the gap between the two pins' mean arrivals, in ps.
Setup paths from and to ports move with the late arrival and hold paths with
the early one.

===== ====== ======== ========================================================== ================ ========================================================== ================ ========
Mode  Corner Clock    Own pin                                                    Arrival          Sign-off pin                                               Arrival          Mean gap
===== ====== ======== ========================================================== ================ ========================================================== ================ ========
func  SS     core_clk ``u_unit_0.gen_lane[12].u_lane.pass_x_q[9]$_DFF_P_/CLK``   210.05 to 245.60 ``u_write_xbar.write_data_q[87]$_DFF_P_/CLK``              209.59 to 246.07 0.007
func  SS     ring_clk ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                   86.33 to 99.94   ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                   86.33 to 99.94   0.000
func  FF     core_clk ``u_unit_0.gen_lane[0].u_lane.operand_b_q[2]$_DFF_P_/CLK`` 138.71 to 162.47 ``u_unit_0.gen_lane[0].u_lane.operand_a_q[3]$_DFF_P_/CLK`` 138.72 to 162.47 0.002
func  FF     ring_clk ``u_ring.request_data[7]$_DFFE_PP_/CLK``                   52.31 to 60.27   ``u_ring.request_data[7]$_DFFE_PP_/CLK``                   52.31 to 60.27   0.000
shift SS     core_clk ``u_unit_0.gen_lane[12].u_lane.pass_x_q[9]$_DFF_P_/CLK``   210.05 to 245.60 ``u_write_xbar.write_data_q[87]$_DFF_P_/CLK``              209.59 to 246.07 0.007
shift SS     ring_clk ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                   86.33 to 99.94   ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                   86.33 to 99.94   0.000
shift FF     core_clk ``u_unit_0.gen_lane[0].u_lane.operand_b_q[2]$_DFF_P_/CLK`` 138.71 to 162.47 ``u_unit_0.gen_lane[0].u_lane.operand_a_q[3]$_DFF_P_/CLK`` 138.72 to 162.47 0.002
shift FF     ring_clk ``u_ring.request_data[7]$_DFFE_PP_/CLK``                   52.31 to 60.27   ``u_ring.request_data[7]$_DFFE_PP_/CLK``                   52.31 to 60.27   0.000
===== ====== ======== ========================================================== ================ ========================================================== ================ ========

8 of the 126 paths timed in both sessions (the listed paths and the worst of
each class) differ, 8 of them from or to a port. 8 of those differ by the
shift of the reference pin's arrival to within 0.05 ps (early for hold, late
for setup), so their cause is the pick of the reference pin. The pins of the
two sessions are at most 0.007 ps apart in mean arrival, a near tie that the
two sessions break differently (the sign-off reads the layout database and
the own session the Verilog netlist). No other difference remains.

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
