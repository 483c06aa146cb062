..
   ============================================================================
   scheduler_2_0_timing.rst
   Scheduler change of release 2.0, timing after the clock tree
   ============================================================================

=====================================================
 Scheduler change of release 2.0 after the clock tree
=====================================================

1 Cause
=======

The release 2.0 RTL before this change was built to the clock tree stage
(9_cts) and timed with ``make placed-classes TIMING_CLOCKS=propagated``. At
833.3 ps three classes missed setup, all in logic that decides the
scheduler's issue in one cycle:

.. code-block:: text

   scheduler issue        -51.9  u_scheduler.oldest_q[2] -> u_scheduler.bank_read_address[12]
   clock gate enables     -43.4  u_scheduler.oldest_q[0] -> clone_3_u_scheduler_gen_context_4__u_gate_u_icg/ENA
   registers and counters  -6.4  u_regs.stall_count_q[0] -> u_regs.stall_count_q[31]

The worst scheduler path ran through 35 cells, from the oldest pointer and
the egress credit through the ingress pair's banks, the rotation of the age
order, both picks and the binary selects of the picked heads. The context
gates' enables came from the same picks, and their clock pins lie high in
the tree, which costs them a further 30 to 40 ps.


2 Fix
=====

The scheduler and ingress change of release 2.0 (rs_encoder 2.0 scheduler
and ingress changes) takes every input of the butterfly decision from
flops: a pair register in rs_ingress, the egress read chosen one cycle
ahead, the pair's banks and each context's bank conflicts registered a
cycle ahead, and a one-hot age order. The context gates are enabled from
flops, and each counter's upper half steps on a registered flag. The issue
pipeline and bank read to bank write (5 cycles) are those of release 1.1.

The layout was built from commit b1adab7 with ``make synth layout
THREADS=4`` and ``make layout-9_cts THREADS=4``, and timed at both grades
after the clock tree (propagated clocks, placement parasitics) and at the
resize stage (ideal clocks). Commit 86394df then removed two registers that
synthesis had already dropped as unused. It is run 27 of the run table.

.. code-block:: text

   [FLOW-040] 65903 cells, 12395 of them registers, area 21726.7
   slow        setup wns    30.05 tns        0.00   hold wns    29.69 tns        0.00
   fast        setup wns   200.17 tns        0.00   hold wns    15.00 tns        0.00


3 Result
========

The worst setup slack of each class at the slow corner is listed below in
ps, after the clock tree and at the resize stage, before and after the
change. The figures before the change are from the same recipe on the RTL
of commit 9493fa3. Its resize stage was not timed by class here (run 26
gives a close one).

========================== ========= ========= ========= ========= ========= =========
Class                      Before,   Before,   After,    After,    After,    After,
                           tree      tree      tree      tree      resize    resize
                           937.5 ps  833.3 ps  937.5 ps  833.3 ps  937.5 ps  833.3 ps
========================== ========= ========= ========= ========= ========= =========
scheduler issue            +49.2     -51.9     +131.1    +30.1     +136.5    +35.4
clock gate enables         +57.7     -43.4     +196.7    +95.7     +340.9    +239.8
registers and counters     +94.6     -6.4      +245.8    +144.7    +249.2    +148.1
egress port                +67.9     +11.9     +98.6     +42.6     +143.2    +87.2
twiddle read and expansion +169.8    +68.8     +145.8    +44.7     +143.6    +42.5
SRAM read to egress        none      +53.5     none      +48.6     none      +83.5
ingress port               +64.8     +5.4      +114.0    +54.6     +137.6    +78.2
multiplier XOR tree        +102.9    +1.8      +157.3    +56.2     +159.0    +57.9
read crossbar select       +172.6    +71.5     +157.4    +56.4     +184.8    +83.7
synchronized reset fanout  +92.0     +35.9     +137.4    +81.3     +165.6    +106.2
========================== ========= ========= ========= ========= ========= =========

Every class meets +30 ps at 833.3 ps after the clock tree, the least being
scheduler issue at +30.1 ps (``u_scheduler.m_code_q[6]`` to
``gen_context[3].next_context_q[0]``, the operation worked out from a
context's position in a whole cycle). "none" means that at that grade no
endpoint's worst path falls in the class. The port, multiplier and reset
classes moved with the placement and repair of the new netlist, and the
RTL behind them is unchanged. Hold at the fast corner is
+14.4 ps after the clock tree.

An intermediate step without the registered pair banks and conflicts gave
+26.2 ps for scheduler issue after the tree (``gen_context[0].head_context_q``
through the picks to ``issue_twiddle[4]``), which the registered conflicts
raised past +30 ps.


4 After the merge of main
=========================

Main then gained the datapath change of release 2.0 (lane stages, read
select copies, SKEW word register and counters split in two halves), which
replaced this branch's own counter change. Run 28 is the merged design at
commit 74d0fbf, built the same way as run 27. That commit also selects the
egress candidate with a one-hot oldest register and keeps the egress shift
off the conflict flags. Synthesis gives 67,900 cells and 21,965.0 um2, and the
floorplan check fails on utilization:

.. code-block:: text

   FAIL  utilization    52.3% at the floorplan, 60.5% placed, free area 18786 um2
         floorplan utilization 52.3% is not within 2.0 points of 50%

This branch's change adds about 120 um2 of cells (0.3 points). The rest of
the growth comes from main's changes, whose own figure was not measured
here. The classes at 833.3 ps are listed below in ps, on the merge before
the last scheduler commit (7ee0627) and on run 28.

========================== ========= ========= ========= =========
Class                      7ee0627,  Run 28,   Run 28,   Run 28,
                           tree      tree      tree      resize
                           833.3 ps  937.5 ps  833.3 ps  833.3 ps
========================== ========= ========= ========= =========
scheduler issue            +18.6     +127.2    +26.1     +35.8
clock gate enables         +111.3    +214.9    +113.9    +265.0
registers and counters     +147.0    +183.2    +82.2     +90.4
egress port                +43.5     +94.5     +38.4     +68.7
ingress port               +53.2     +115.4    +56.0     +44.0
multiplier XOR tree        +52.8     +154.3    +53.2     +85.6
twiddle broadcast          +39.5     +176.8    +75.7     +61.7
========================== ========= ========= ========= =========

On 7ee0627 the scheduler issue class ended at +18.6 ps, at
``u_scheduler.pair_conflict_q[6]`` from ``u_scheduler.oldest_q[1]``
through the egress choice and the shift. Run 28 removed that path, and its
worst scheduler paths are now the operation worked out from a context's
position (``ahead_context_q`` to ``next_context_q``, +26.1 ps), a
conflict flag (+27.8 ps) and a bank address (+28.2 ps). Every other class
has +38 ps or more. The scheduler class is 3.9 ps short of the aim of
+30 ps on this layout.


5 Not covered
=============

Neither layout was routed, so these are estimates on placement parasitics,
and routed sign-off is usually worse. The scheduler's margin over the aim
of +30 ps is 0.1 ps on run 27 and -3.9 ps on run 28. No full sign-off was
run on either layout.
