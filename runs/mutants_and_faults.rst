..
   ============================================================================
   mutants_and_faults.rst
   Mutant survivors and the design's own faults
   ============================================================================

===================================
 Mutant survivors and design faults
===================================

The landing checks' run of the sign-off command on commit 3ed6b86
(``--only lock,design,bench,coverage,mutants``) passed, but left two
survivors among the 30 mutants drawn over all modules, and proved two
others equivalent.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 218 s
           note: survivor 7 (all): rtl/rs_clock_gate.sv:13: gen_bank[0].u_bank.u_clock_gate.test_enable
                 inverted at pin SE of u_unit_0.u_product_gate.u_icg
           note: survivor 9 (all): rtl/rs_bank.sv:22: gen_bank[0].u_bank.read_enable stuck at 1 in
                 'read_enable | write_enable', in the logic of gen_bank[0].u_bank.access

Neither survivor changes an output. Survivor 9 opens bank 0 in every idle
cycle, where it reads row 0 and nothing takes the data. Survivor 7 clocks
unit 0's product registers in every cycle. The mutants are simulated on a
netlist read without the RTL's assertions, so only the testbench and the
SRAM model can see them there.

The SRAM model now asserts that every read from its fifth clock edge on is
of a word written since power-up (commit baa598d), which catches survivor 9
in every run at the first edge it judges.

.. code-block:: text

   [4.000 ns] %Error: fakeram7_64x256.sv:44: Assertion failed in rs_encoder_tb.dut.gen_bank[0].u_bank.u_sram:
   rs_encoder_tb.dut.gen_bank[0].u_bank.u_sram: read of word 0, which was never written

The clock gate wrapper now asserts that its gated clock rises only while
enable or test_enable is high (commit 6a4ea83). The RTL is frozen, and
this change adds an assertion only, which synthesis drops: the netlist of
``make synth`` has sha256 365103c40259fd5c before and after, with 64,586
cells. The assertion fires on survivor 7 applied by hand to unit 0, in the
simulator and in Verilator, but survivor 7 stays a survivor of the mutants
check. Mutants 7, 14 and 98 are argued equivalent in the specification
(section 8.2). The simulator target counted a run as passed on its last
line alone, although the simulator goes on after a failed assertion, and it
now also needs exit code 0 and no ERROR line (commit 9dcda06).

The results before and after are listed below. The gate-level runs of the
synthesized netlist were made on commit 9dcda06, before the scan shift
setting of the SRAM model (below), and the faults check on fd242af.

=============================================== ==================== ====================
Run                                             3ed6b86              2fc08cb
=============================================== ==================== ====================
mutants over all modules                        28 of 30 caught      29 of 30 caught
mutants in control logic                        20 of 20 caught      20 of 20 caught
survivors                                       7, 9                 7
proved equivalent                               14, 98               14, 98
testbench runs (sign-off command, Verilator)    16 of 16 items       16 of 16 items
testbench runs (``make sim``)                   not run              11 pass
synthesized netlist, by the sign-off command    not run              48 of 48 runs pass
=============================================== ==================== ====================

Three faults of the design were added for the sign-off command's faults
check (commit fd242af). Its run with ``--only faults`` passed all three.

.. code-block:: text

   pass bank_write_late caught by bench:run/test=workload: %Error: rs_bank.sv:44: Assertion failed
        in rs_encoder_tb.dut.gen_bank[2].u_bank: 'assert' failed.
   pass bank_map_shared caught by bench:run/test=workload: %Error: rs_write_xbar.sv:91: Assertion
        failed in rs_encoder_tb.dut.u_write_xbar.gen_bank[0]: 'assert' failed.
   pass request_unsynchronized caught by crossings:synchroniser/u_regs.acknowledge_toggle: logic
        ahead of u_regs.beat_count_q[0] joins u_ring.request_address[0], ... and 243 more

Each bench fault failed all twelve runs on the RTL's own assertions. The
crossings fault's findings list u_ring.toggle_q reaching core_clk flops
(the acknowledge toggle and the counters) with no synchronizer between.

The scan shift check drives the bank enable flops with its patterns, and
on the placed netlist (8_resize.v, laid out from the unchanged synthesized
netlist) the model then reported 3542 reads of unwritten words. That check
now passes +sram_reads_unchecked to the model (commits f29b25d and 2fc08cb),
and it passes again.

.. code-block:: text

   pass  scan shift: 8 chains, 3532 cycles
   pass  reset X: netlist

Some things were not run. The layout was taken only through placement
repair, so the gate-level runs of the final netlist were not made, and the
faults check's clean run of crossings read the floorplan's DEF of the
synthesized netlist, copied into the build folder as the final DEF and
removed after it. Crossings on the routed layout stand as they were in
run 14.


Clock gate survivors of release 2.2
===================================

On the RTL of release 2.2 (commit d48f4f0), ``signoff run
signoff/rs_encoder.toml --only mutants`` at 937.5 ps caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Each of its three
survivors is a clock gate whose change reaches no output.

.. code-block:: text

   note: survivor 8 (all): rtl/rs_clock_gate.sv:13: gen_bank[0].u_bank.u_clock_gate.test_enable
         inverted at pin SE of u_unit_0.u_product_gate.u_icg
   note: survivor 26 (all): rtl/rs_scheduler.sv:855: gen_bank[0].u_bank.rst stuck at 0 in
         'gate_enable[x] || rst', in the logic of u_scheduler.gen_context[4].u_gate.enable
   note: survivor 94 (control): rtl/rs_regs.sv:201: u_regs.gen_counter[4].u_clock_gate.enable stuck at 1

The mutants are simulated on a flat netlist read without the assertions,
so a bench there cannot name a signal inside the block. The extra bench
therefore binds a probe into every ICG cell, whose module and pins are the
same in the RTL and in that netlist, and the probe reports each gated edge
and the test enable pin. The bench holds three rules of specification
section 4.5 with it: every gate passes every edge while the synchronized
core reset is asserted, every test enable follows scan_en, and a counter's
gate passes an edge only for an event of its counter at the edge before,
as seen at the ports, or in the window of a CONTROL write that clears that
counter. The probes find 48 gates in every run.

The results before and after are listed below. The release 2.2.1 column is
the stand-in configuration signoff/rs_encoder_eco_bench.toml on the RTL
that make eco-sources patches, whose draw holds the new per-counter gate
enable as mutant 94.

=========================================== ============= ============= =================
Run of the mutants check                    d48f4f0       2fa05f1       2.2.1 on 2fa05f1
=========================================== ============= ============= =================
mutants over all modules                    28 of 30      30 of 30      30 of 30
mutants in control logic                    19 of 20      20 of 20      20 of 20
survivors                                   8, 26, 94     none          none
run that catches 8, 26 and 94               none          gating        gating (94)
=========================================== ============= ============= =================

The design's own bench alone still catches 93.3 % and 95.0 %, since the
probes stand in the extra bench. The 2fa05f1 column is the mutants check of
``signoff run signoff/rs_encoder.toml --only function``, whose other checks
passed as well: design 14 of 14 items, bench 16 of 16 (1.1949 cycles per
beat), coverage 99.786 % of lines and 99.419 % of branches, and gatesim 24
of 24 on the netlists of release 2.1's build. Without the RTL assertion the
fault skew_hold_removed still fails all twelve runs of ``make sim`` on the
bench's own checks. ``make bench-check-cases`` applies one bad
input for each new check of both benches (tests/cases) and sees each run
fail on the check's own message.

.. code-block:: text

   pass  stall_gate_open failed as it must: ERROR at 138.824 ns in test gating: clock gate of
         counter 4 passed an edge with no event and no clear
   pass  product_gate_test_pin failed as it must: ERROR at 0.938 ns in test gating: test enable of
         rs_encoder_extra_tb.dut.u_unit_0.u_product_gate.u_icg.u_gate_probe is 1 with scan_en 0
   pass  context_gate_no_reset failed as it must: ERROR at 3.752 ns in test gating: clock gate
         rs_encoder_extra_tb.dut.u_scheduler.gen_context[0].u_gate.u_icg.u_gate_probe passed no edge in reset

The skew table's entry assertion compared entry_d with entry_q, which are
equal by the entry's own definition, so it could not fail and was removed.
A form that compares entry_q with its $past value, sampled at either clock
edge, failed in Verilator on the clean RTL at the first table write (the
sign-off command's bench check, all 12 runs), and its cause was not found. The hold is held by the skew_readback test's
reads after each reset, which fail on tests/cases/skew_reset_clears.patch
(entries cleared by reset), and by the fault skew_hold_removed.

The request data check of release 2.2.1 is bound into rs_regs, which the
flat netlist of the mutants check does not contain, so it runs in the RTL
benches alone. At the nominal ring_clk of 10 ns no ring_clk edge falls in
the core_clk cycle after an access, so its case runs ring_clk at 3 ns.
