..
   ============================================================================
   worst_paths.rst
   Ten worst setup and hold paths of a sign-off run, by class
   ============================================================================

====================================
 Worst paths of the sign-off timing
====================================

This record lists the paths of least slack in the sign-off timing of the
routed layout of run 21. It is read from the sign-off command's output in
``build/signoff/full`` in a run of the checks lock, design, bench, coverage,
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
1  ``u_scheduler.bank_read_address[0]$_DFF_P_/D``  ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +17.9    +17.9 -35.9
2  ``u_scheduler.bank_read_address[29]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +19.5    +19.5 -38.0
3  ``u_scheduler.bank_read_address[27]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +22.0    +22.0 -37.9
4  ``u_scheduler.bank_read_address[14]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +22.1    +22.1 -36.8
5  ``u_scheduler.bank_read_address[38]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +22.3    +22.3 -37.0
6  ``u_scheduler.bank_read_address[36]$_DFF_P_/D`` ``u_ingress.active_q$_DFFE_PP_/QN``      scheduler issue +22.4    +22.4 -37.0
7  ``u_scheduler.bank_read_address[12]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +22.8    +22.8 -35.9
8  ``u_scheduler.bank_read_address[10]$_DFF_P_/D`` ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +24.5    +24.5 -36.1
9  ``u_scheduler.bank_read_enable[4]$_DFF_P_/D``   ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +24.7    +24.7 -35.8
10 ``u_scheduler.bank_read_address[1]$_DFF_P_/D``  ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` scheduler issue +25.2    +25.2 -36.0
== =============================================== ======================================== =============== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== =========================================================================================================================================================================
#  Largest stages
== =========================================================================================================================================================================
1  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11353 (AO222x2_ASAP7_75t_SL)`` 38.3, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7
2  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 42.9, ``remap11262 (AO32x2_ASAP7_75t_SL)`` 37.0
3  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 42.9, ``remap11262 (AO32x2_ASAP7_75t_SL)`` 37.0
4  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``u_scheduler._14295_ (AO332x1_ASAP7_75t_SL)`` 35.7, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7
5  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 51.5, ``u_scheduler._11991_ (XNOR2x2_ASAP7_75t_SL)`` 43.5, ``u_scheduler._13196_ (AO32x2_ASAP7_75t_SL)`` 43.1
6  ``u_ingress.active_q$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 51.5, ``u_scheduler._11991_ (XNOR2x2_ASAP7_75t_SL)`` 43.5, ``u_scheduler._13196_ (AO32x2_ASAP7_75t_SL)`` 43.1
7  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7, ``u_scheduler._14307_ (AO332x1_ASAP7_75t_SL)`` 35.7
8  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11306 (AO221x2_ASAP7_75t_SL)`` 48.0, ``u_scheduler._14158_ (OR3x1_ASAP7_75t_SL)`` 36.0
9  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``remap11310 (AO221x2_ASAP7_75t_SL)`` 42.9, ``remap11262 (AO32x2_ASAP7_75t_SL)`` 37.0
10 ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` 54.1, ``u_scheduler._13428_ (AO21x2_ASAP7_75t_SL)`` 35.7, ``u_scheduler._13529_ (AO32x1_ASAP7_75t_SL)`` 35.2
== =========================================================================================================================================================================

2.2 Hold at FF
--------------

The ten worst hold endpoints of func at FF are listed below, slacks and skew
in ps.

== ================================================================== ============================================================ ========== ======== ===== =====
#  Endpoint                                                           Startpoint                                                   Class      Sign-off Own   Skew
== ================================================================== ============================================================ ========== ======== ===== =====
1  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` scan shift +12.3    +12.3 +27.2
2  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[18]$_DFF_P_/QN``              scan shift +12.8    +12.8 +26.7
3  ``u_scheduler.stage_row_b_q[16]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[20]$_DFF_P_/QN``              scan shift +12.9    +12.9 +26.9
4  ``u_ingress.data_q[283]$_DFFE_PP_/SI``                             ``u_ingress.data_q[288]$_DFFE_PP_/QN``                       scan shift +13.1    +13.1 +28.9
5  ``u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI``          ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_/QN``      scan shift +13.7    +13.7 +27.6
6  ``u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI``       ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_/QN`` scan shift +13.7    +13.7 +23.6
7  ``u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI``        ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_/QN`` scan shift +13.8    +13.8 +24.3
8  ``u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI``       ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_/QN`` scan shift +13.8    +13.8 +23.6
9  ``u_egress.spare_data_q[59]$_DFFE_PP_/SI``                         ``u_unit_1.fold_e1_q$_DFF_P_/QN``                            scan shift +13.9    +13.9 +24.1
10 ``u_ingress.chunks_q[3]$_DFFE_PP_/SI``                             ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_/QN``  scan shift +14.0    +14.0 +28.1
== ================================================================== ============================================================ ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ==================================================================================================================================================================
#  Largest stages
== ==================================================================================================================================================================
1  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.7, ``net to u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` 0.3
2  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.2, ``net to u_scheduler.stage_row_a_q[52]$_DFF_P_/SI`` 0.1
3  ``u_write_xbar.write_address_q[20]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_scheduler.stage_row_b_q[16]$_DFF_P_/SI`` 0.2
4  ``u_ingress.data_q[288]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_ingress.data_q[283]$_DFFE_PP_/SI`` 0.2
5  ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.6, ``net to u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI`` 0.1
6  ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.5, ``net to u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI`` 0.2
7  ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.7, ``net to u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI`` 0.2
8  ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI`` 0.2
9  ``u_unit_1.fold_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.5, ``net to u_egress.spare_data_q[59]$_DFFE_PP_/SI`` 0.1
10 ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.1, ``net to u_ingress.chunks_q[3]$_DFFE_PP_/SI`` 0.5
== ==================================================================================================================================================================

2.3 Classes in func
-------------------

The worst slack of each class over every endpoint of func is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +260.9  12322     +12.3  12322
reset port to synchronizer +404.7  4         none   0
synchronized reset fanout  +113.7  418       +32.7  35
clock-domain crossing      +339.9  47        none   0
ingress port               +68.9   1090      +19.8  533
egress port                +65.8   677       +18.1  301
ring port                  +4006.8 105       +15.8  137
SRAM read to the lanes     +294.9  165       none   0
SRAM read to egress        +106.6  36        none   0
read crossbar select       +79.6   613       +77.4  536
twiddle broadcast          +111.6  110       +100.9 330
twiddle read and expansion +133.3  545       +35.7  550
multiplier XOR tree        +41.8   402       +99.9  182
operand capture            +146.3  325       +66.1  488
butterfly and accumulation +174.2  3072      +22.0  3072
write crossbar             +127.0  2097      +47.8  2112
SRAM write and address     +181.6  2112      +23.6  2112
scheduler issue            +17.9   1588      +18.2  1588
clock gate enables         +34.8   68        +81.4  275
registers and counters     +101.2  107       +29.0  241
skew table                 +204.9  912       +37.5  912
read select issue          +722.8  15        +21.1  15
unit control               none    0         +27.7  33
ingress logic              +133.6  535       +27.0  1092
egress logic               none    0         +31.3  490
ring node                  none    0         +46.3  5
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scheduler issue, setup +17.9 ps, from
  ``u_scheduler.oldest_q[2]$_DFFE_PP_/QN`` to
  ``u_scheduler.bank_read_address[0]$_DFF_P_/D``. Its largest stage is
  ``u_scheduler.oldest_q[2]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)`` (54.1 ps),
  skew -35.9 ps. The issue decision is one cycle of deep logic from the age
  order and the column code, so a useful-skew buffer on the capture
  registers' leaf clock, or faster cells on the age order's fanout, would
  widen it.
* scan shift, hold +12.3 ps, from
  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` to
  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI``. Its
  largest stage is ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.7 ps), skew +27.2 ps. Only a clock-to-output
  and a short wire separate neighbouring flops of a chain, and a chain that
  steps between two clock-gate branches also sees their skew, so hold repair
  with a margin on the SI pins, or stitching that keeps each branch's flops
  together, would widen it.
* ingress port, hold +19.8 ps, from ``s_axis_tdata[179]`` to
  ``u_ingress.data_q[435]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress._06675_ (AO32x1_ASAP7_75t_R)`` (23.0 ps). The inputs' minimum
  delay of 0 leaves only the port buffer and wire, so a delay cell at the
  worst inputs, or a hold margin for the ports in repair, would widen it.
* egress port, hold +18.1 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold15657
  (BUFx4_ASAP7_75t_R)`` (16.0 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +15.8 ps, from ``ring_in_data[31]`` to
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
* scheduler issue, hold +18.2 ps, from
  ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_/QN`` to
  ``u_scheduler.gen_context[5].head_context_q[39]$_DFF_P_/D``. Its largest
  stage is ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.0 ps), skew +23.4 ps. A delay cell ahead of the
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

== ========================================= ========================================== ===================== ======== ====== ====
#  Endpoint                                  Startpoint                                 Class                 Sign-off Own    Skew
== ========================================= ========================================== ===================== ======== ====== ====
1  ``u_regs.stripe_count_q[14]$_DFFE_PP_/D`` ``u_ring.request_address[4]$_DFFE_PP_/QN`` clock-domain crossing +311.2   +311.2
2  ``u_regs.response_data[21]$_DFFE_PP_/D``  ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +326.1   +326.1
3  ``u_regs.response_data[17]$_DFFE_PP_/D``  ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +335.1   +335.1
4  ``u_regs.response_data[24]$_DFFE_PP_/D``  ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +336.0   +336.0
5  ``u_regs.error_count_q[8]$_DFFE_PP_/D``   ``u_ring.request_address[4]$_DFFE_PP_/QN`` clock-domain crossing +336.5   +336.5
6  ``u_regs.error_count_q[10]$_DFFE_PP_/D``  ``u_ring.request_address[4]$_DFFE_PP_/QN`` clock-domain crossing +337.8   +337.8
7  ``u_regs.response_data[18]$_DFFE_PP_/D``  ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +339.0   +339.0
8  ``u_regs.response_data[22]$_DFFE_PP_/D``  ``u_ring.request_address[2]$_DFFE_PP_/QN`` clock-domain crossing +339.2   +339.2
9  ``u_regs.response_data[15]$_DFFE_PP_/D``  ``u_ring.request_address[1]$_DFFE_PP_/QN`` clock-domain crossing +339.8   +339.8
10 ``u_regs.response_data[25]$_DFFE_PP_/D``  ``u_ring.request_address[1]$_DFFE_PP_/QN`` clock-domain crossing +339.9   +339.9
== ========================================= ========================================== ===================== ======== ====== ====

The largest stages of each path, in ps, are listed below.

== ============================================================================================================================================================
#  Largest stages
== ============================================================================================================================================================
1  ``u_ring.request_address[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 105.3, ``u_regs._1636_ (AO332x1_ASAP7_75t_R)`` 79.6, ``u_regs._1631_ (INVx1_ASAP7_75t_L)`` 64.7
2  ``u_regs._1035_ (AND4x1_ASAP7_75t_R)`` 83.6, ``u_regs._1427_ (OA332x1_ASAP7_75t_R)`` 83.4, ``u_ring.request_address[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 80.9
3  ``u_regs._1424_ (OA332x1_ASAP7_75t_R)`` 86.3, ``u_regs._1035_ (AND4x1_ASAP7_75t_R)`` 83.6, ``u_ring.request_address[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 80.9
4  ``u_regs._1035_ (AND4x1_ASAP7_75t_R)`` 83.6, ``u_regs._1418_ (OA332x1_ASAP7_75t_R)`` 82.3, ``u_ring.request_address[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 80.9
5  ``u_ring.request_address[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 105.3, ``u_regs._1620_ (INVx1_ASAP7_75t_R)`` 80.2, ``u_regs._1619_ (AND2x4_ASAP7_75t_R)`` 73.8
6  ``u_ring.request_address[4]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 105.3, ``u_regs._1620_ (INVx1_ASAP7_75t_R)`` 80.2, ``u_regs._1619_ (AND2x4_ASAP7_75t_R)`` 73.8
7  ``u_regs._1425_ (OA332x1_ASAP7_75t_R)`` 91.8, ``u_regs._1035_ (AND4x1_ASAP7_75t_R)`` 83.6, ``u_ring.request_address[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 80.9
8  ``u_regs._1428_ (OA332x1_ASAP7_75t_R)`` 84.3, ``u_regs._1035_ (AND4x1_ASAP7_75t_R)`` 83.6, ``u_ring.request_address[2]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)`` 80.9
9  ``u_ring.request_address[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 117.0, ``u_regs._1431_ (OA332x1_ASAP7_75t_R)`` 84.1, ``_8266_ (INVx1_ASAP7_75t_R)`` 71.4
10 ``u_ring.request_address[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 117.0, ``u_regs._1240_ (OA332x1_ASAP7_75t_R)`` 82.4, ``_8266_ (INVx1_ASAP7_75t_R)`` 71.4
== ============================================================================================================================================================

3.2 Hold at FF
--------------

The ten worst hold endpoints of shift at FF are listed below, slacks and
skew in ps.

== ================================================================== ============================================================ ========== ======== ===== =====
#  Endpoint                                                           Startpoint                                                   Class      Sign-off Own   Skew
== ================================================================== ============================================================ ========== ======== ===== =====
1  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` scan shift +12.3    +12.3 +27.2
2  ``u_scheduler.stage_row_a_q[52]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[18]$_DFF_P_/QN``              scan shift +12.8    +12.8 +26.7
3  ``u_scheduler.stage_row_b_q[16]$_DFF_P_/SI``                       ``u_write_xbar.write_address_q[20]$_DFF_P_/QN``              scan shift +12.9    +12.9 +26.9
4  ``u_ingress.data_q[283]$_DFFE_PP_/SI``                             ``u_ingress.data_q[288]$_DFFE_PP_/QN``                       scan shift +13.1    +13.1 +28.9
5  ``u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI``          ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_/QN``      scan shift +13.7    +13.7 +27.6
6  ``u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI``       ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_/QN`` scan shift +13.7    +13.7 +23.6
7  ``u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI``        ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_/QN`` scan shift +13.8    +13.8 +24.3
8  ``u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI``       ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_/QN`` scan shift +13.8    +13.8 +23.6
9  ``u_egress.spare_data_q[59]$_DFFE_PP_/SI``                         ``u_unit_1.fold_e1_q$_DFF_P_/QN``                            scan shift +13.9    +13.9 +24.1
10 ``u_ingress.chunks_q[3]$_DFFE_PP_/SI``                             ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_/QN``  scan shift +14.0    +14.0 +28.1
== ================================================================== ============================================================ ========== ======== ===== =====

The largest stages of each path, in ps, are listed below.

== ==================================================================================================================================================================
#  Largest stages
== ==================================================================================================================================================================
1  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.7, ``net to u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI`` 0.3
2  ``u_write_xbar.write_address_q[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.2, ``net to u_scheduler.stage_row_a_q[52]$_DFF_P_/SI`` 0.1
3  ``u_write_xbar.write_address_q[20]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_scheduler.stage_row_b_q[16]$_DFF_P_/SI`` 0.2
4  ``u_ingress.data_q[288]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)`` 40.3, ``net to u_ingress.data_q[283]$_DFFE_PP_/SI`` 0.2
5  ``u_unit_0.gen_lane[1].u_lane.pass_a_q[14]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.6, ``net to u_unit_0.gen_lane[1].u_lane.operand_b_q[2]$_DFF_P_/SI`` 0.1
6  ``u_scheduler.gen_context[4].next_context_q[13]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.5, ``net to u_scheduler.gen_context[6].next_context_q[12]$_DFF_P_/SI`` 0.2
7  ``u_scheduler.gen_context[4].next_context_q[47]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.7, ``net to u_scheduler.gen_context[6].next_context_q[1]$_DFF_P_/SI`` 0.2
8  ``u_scheduler.gen_context[2].next_context_q[32]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 38.1, ``net to u_scheduler.gen_context[2].next_context_q[41]$_DFF_P_/SI`` 0.2
9  ``u_unit_1.fold_e1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 39.5, ``net to u_egress.spare_data_q[59]$_DFFE_PP_/SI`` 0.1
10 ``u_scheduler.gen_context[3].next_context_q[8]$_DFF_P_ (SDFHx1_ASAP7_75t_R)`` 41.1, ``net to u_ingress.chunks_q[3]$_DFFE_PP_/SI`` 0.5
== ==================================================================================================================================================================

3.3 Classes in shift
--------------------

The worst slack of each class over every endpoint of shift is listed below,
in ps, with the number of endpoints whose worst path falls in it. Setup is
at SS and hold at FF.

========================== ======= ========= ====== =========
Class                      Setup   Endpoints Hold   Endpoints
========================== ======= ========= ====== =========
scan shift                 +4025.8 12322     +12.3  12322
scan enable                +3632.1 12621     +66.9  12621
reset port to synchronizer +404.7  4         none   0
synchronized reset fanout  +4434.1 293       +32.7  35
clock-domain crossing      +311.2  279       none   0
ingress port               +4234.6 1090      +19.8  533
egress port                +4276.4 792       +18.1  301
ring port                  +4006.8 105       +15.8  137
SRAM read to the lanes     +9085.5 165       none   0
read crossbar select       +8929.7 534       +77.4  536
twiddle broadcast          +8902.2 110       +100.9 330
twiddle read and expansion +8923.9 545       +35.7  550
multiplier XOR tree        +8832.4 402       +99.9  182
operand capture            +8936.9 325       +66.1  488
butterfly and accumulation +8964.9 3072      +22.0  3072
write crossbar             +8917.6 2097      +47.8  2112
SRAM write and address     +8972.2 2112      +23.6  2112
scheduler issue            +8808.5 1588      +18.2  1588
clock gate enables         +8825.5 68        +81.4  275
registers and counters     none    0         +29.0  241
skew table                 +8995.5 912       +37.5  912
read select issue          +9513.4 15        +21.1  15
unit control               none    0         +27.7  33
ingress logic              +8924.2 535       +27.0  1092
egress logic               none    0         +31.3  490
ring node                  none    0         +46.3  5
========================== ======= ========= ====== =========

The classes below are within 3% of the 937.5 ps period (28.1 ps). Each is
given with its worst path and the next change that would widen it.

* scan shift, hold +12.3 ps, from
  ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_/QN`` to
  ``u_skew_table.gen_entry[47].gen_stored.entry_q[11]$_DFFE_PP_/SI``. Its
  largest stage is ``u_scheduler.gen_context[1].head_context_q[21]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.7 ps), skew +27.2 ps. Only a clock-to-output
  and a short wire separate neighbouring flops of a chain, and a chain that
  steps between two clock-gate branches also sees their skew, so hold repair
  with a margin on the SI pins, or stitching that keeps each branch's flops
  together, would widen it.
* ingress port, hold +19.8 ps, from ``s_axis_tdata[179]`` to
  ``u_ingress.data_q[435]$_DFFE_PP_/D``. Its largest stage is
  ``u_ingress._06675_ (AO32x1_ASAP7_75t_R)`` (23.0 ps). The inputs' minimum
  delay of 0 leaves only the port buffer and wire, so a delay cell at the
  worst inputs, or a hold margin for the ports in repair, would widen it.
* egress port, hold +18.1 ps, from ``m_axis_tready`` to
  ``u_egress.count_parity$_DFF_P_/D``. Its largest stage is ``hold15657
  (BUFx4_ASAP7_75t_R)`` (16.0 ps). A delay cell after the m_axis_tready port
  buffer, ahead of its fanout, would widen it.
* ring port, hold +15.8 ps, from ``ring_in_data[31]`` to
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
* scheduler issue, hold +18.2 ps, from
  ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_/QN`` to
  ``u_scheduler.gen_context[5].head_context_q[39]$_DFF_P_/D``. Its largest
  stage is ``u_scheduler.gen_context[5].next_context_q[39]$_DFF_P_
  (SDFHx1_ASAP7_75t_R)`` (39.0 ps), skew +23.4 ps. A delay cell ahead of the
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
func  SS     ``u_egress.spare_data_q[136]$_DFFE_PP_/D``       ``m_axis_tready``                             +65.8    +65.3   -0.53      +0.53
func  SS     ``u_ingress.count_q[2]$_DFF_P_/D``               ``s_axis_tvalid``                             +68.9    +68.4   -0.52      +0.53
func  SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``        ``core_rst_n``                                +404.7   +404.2  -0.53      +0.53
func  FF     ``u_egress.count_parity$_DFF_P_/D``              ``m_axis_tready``                             +18.1    +18.6   +0.45      +0.45
func  FF     ``u_ingress.data_q[435]$_DFFE_PP_/D``            ``s_axis_tdata[179]``                         +19.8    +20.3   +0.45      +0.45
shift SS     ``u_core_reset_ring.capture_q$_DFF_P_/D``        ``core_rst_n``                                +404.7   +404.2  -0.53      +0.53
shift SS     ``clone_2_u_unit_0_u_accumulator_gate_u_icg/SE`` ``scan_en``                                   +3632.1  +3631.6 -0.53      +0.53
shift SS     ``scan_out[6]``                                  ``u_write_xbar.write_data_q[512]$_DFF_P_/QN`` +4025.8  +4026.3 +0.53      +0.53
shift SS     ``u_ingress.count_q[2]$_DFF_P_/D``               ``s_axis_tvalid``                             +4234.6  +4234.0 -0.53      +0.53
shift SS     ``u_egress.spare_data_q[136]$_DFFE_PP_/D``       ``m_axis_tready``                             +4276.4  +4275.9 -0.53      +0.53
shift FF     ``u_egress.count_parity$_DFF_P_/D``              ``m_axis_tready``                             +18.1    +18.6   +0.45      +0.45
shift FF     ``u_ingress.data_q[435]$_DFFE_PP_/D``            ``s_axis_tdata[179]``                         +19.8    +20.3   +0.45      +0.45
===== ====== ================================================ ============================================= ======== ======= ========== =====

The port budgets count from a reference pin that the SDC's helper picks in
each session, the register nearest the mean clock arrival. The pins of both
sessions are listed below, with the early and late clock arrival at each in
the own session and the gap between the two pins' mean arrivals, in ps.
Setup paths from and to ports move with the late arrival and hold paths with
the early one.

===== ====== ======== ================================================================ ================ ========================================================= ================ ========
Mode  Corner Clock    Own pin                                                          Arrival          Sign-off pin                                              Arrival          Mean gap
===== ====== ======== ================================================================ ================ ========================================================= ================ ========
func  SS     core_clk ``u_unit_1.gen_lane[15].u_lane.accumulator_a_q[12]$_DFF_P_/CLK`` 209.29 to 245.92 ``u_scheduler.stage_bank_a_q[3]$_DFF_P_/CLK``             209.83 to 245.39 0.006
func  SS     ring_clk ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                         86.06 to 99.64   ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                  86.06 to 99.64   0.000
func  FF     core_clk ``u_ingress.data_q[990]$_DFFE_PP_/CLK``                          139.06 to 161.87 ``u_unit_0.gen_lane[1].u_lane.result_b_q[9]$_DFF_P_/CLK`` 138.61 to 162.33 0.002
func  FF     ring_clk ``u_ring.request_data[5]$_DFFE_PP_/CLK``                         52.16 to 60.10   ``u_ring.request_data[5]$_DFFE_PP_/CLK``                  52.16 to 60.10   0.000
shift SS     core_clk ``u_unit_1.gen_lane[15].u_lane.accumulator_a_q[12]$_DFF_P_/CLK`` 209.29 to 245.92 ``u_scheduler.stage_bank_a_q[3]$_DFF_P_/CLK``             209.83 to 245.39 0.006
shift SS     ring_clk ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                         86.06 to 99.64   ``u_ring.ring_out_data[25]$_DFF_P_/CLK``                  86.06 to 99.64   0.000
shift FF     core_clk ``u_ingress.data_q[990]$_DFFE_PP_/CLK``                          139.06 to 161.87 ``u_unit_0.gen_lane[1].u_lane.result_b_q[9]$_DFF_P_/CLK`` 138.61 to 162.33 0.002
shift FF     ring_clk ``u_ring.request_data[5]$_DFFE_PP_/CLK``                         52.16 to 60.10   ``u_ring.request_data[5]$_DFFE_PP_/CLK``                  52.16 to 60.10   0.000
===== ====== ======== ================================================================ ================ ========================================================= ================ ========

12 of the 126 paths timed in both sessions (the listed paths and the worst
of each class) differ, 12 of them from or to a port. 12 of those differ by
the shift of the reference pin's arrival to within 0.05 ps (early for hold,
late for setup), so their cause is the pick of the reference pin. The pins
of the two sessions are at most 0.006 ps apart in mean arrival, a near tie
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
