# ============================================================================
# tools.mk
# Synthesis, simulation and equivalence recipes
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
PYTHON       ?= python3

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, RVT and LVT ahead of SLVT. Synthesis takes SLVT only on paths
# that need it, and the run fails where SLVT passes 25% of the cells.
SYNTH_VT     ?= R L SL

LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
STD_LIBS     := $(foreach vt,$(SYNTH_VT), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SRAM_LIB     := $(LIB_DIR)/fakeram7_64x256.lib
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(GATESYN) --version; echo "vt $(SYNTH_VT)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@tail -2 $(SYNTH_DIR)/cells_by_unit.rpt

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# Both modes are read on the synthesized netlist. A name that matches nothing
# or a finding of check_setup fails the check; timing is only reported.
SDC_DIR      := $(BUILD)/sdc
SDC_GRADES   := $(foreach grade,$(GRADES),$(foreach mode,$(GRADE_MODES),constraints/$(grade)_$(mode).sdc))

sdc-check: $(SDC_DIR)/checked

$(SDC_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(SDC_GRADES) constraints/check_sdc.tcl, \
	  $(LAYPNR) -version; echo "vt $(SYNTH_VT)")

$(SDC_DIR)/checked: $(SDC_DIR)/inputs.sha256
	rm -f $@
	@for sdc in $(SDC_GRADES); do \
	  name=$$(basename $$sdc .sdc); \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" NETLIST=$(SYNTH_NETLIST) \
	    SDC=$$sdc $(LAYPNR) -exit constraints/check_sdc.tcl \
	    > $(SDC_DIR)/$$name.log 2>&1 || { tail -20 $(SDC_DIR)/$$name.log; exit 1; }; \
	  if grep -E "^\[(WARNING|ERROR)|^(Warning|Error)" $(SDC_DIR)/$$name.log; then exit 1; fi; \
	  echo "$$name: $$(grep -E "^(wns|tns|worst)" $(SDC_DIR)/$$name.log | tr '\n' ' ')"; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_DIR      := $(BUILD)/sim
POPPY_LINT   := $(POPPY) sim --lint-only -Wall --verilator-lints --timescale 1ns/1ps
TB_TOP       ?= rs_encoder_tb
TB_FILES     ?= $(sort $(wildcard tb/*.sv))
TB_DATA      := $(sort $(wildcard tests/cases/*))
SIM_TESTS    ?= workload codes backpressure registers disable core_reset ring_reset \
                both_resets framing skew_ignored random_skew skew_readback
SIM_SEED     ?= 1

# POPPY_OFF=link avoids Poppy's known fault 1357, which it reports in
# rs_scheduler. With the fault a block can read a table cell's result late,
# and two runs of one test may differ.
POPPY_SIM    := POPPY_OFF=link $(POPPY) sim --timescale 1ns/1ps

sim-lint: $(SIM_DIR)/lint.passed

sim: $(SIM_DIR)/sim.passed

$(SIM_DIR)/lint.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES),$(POPPY) --version)

$(SIM_DIR)/lint.passed: $(SIM_DIR)/lint.sha256
	$(POPPY_LINT) --top $(DESIGN) $(RTL_FILES) $(MODEL_FILES) -v $(CELL_MODELS) \
	  > $(SIM_DIR)/lint.log 2>&1 || { cat $(SIM_DIR)/lint.log; exit 1; }
	@if grep -q . $(SIM_DIR)/lint.log; then cat $(SIM_DIR)/lint.log; exit 1; fi
	touch $@

$(SIM_DIR)/sim.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(TB_FILES) $(TB_DATA), \
	  $(POPPY) --version; echo "tests $(SIM_TESTS) seed $(SIM_SEED)")

# The bench prints BENCH PASS or BENCH FAIL as its last line. Poppy carries on
# after a failed assertion or $error of the RTL or the SRAM model, prints it as
# an ERROR line and exits 1 at the end, so a run passes only with both.
$(SIM_DIR)/sim.passed: $(SIM_DIR)/sim.sha256
	rm -f $@
	@failed=""; \
	for test in $(SIM_TESTS); do \
	  $(POPPY_SIM) --top $(TB_TOP) --seed $(SIM_SEED) $(TB_FILES) $(RTL_FILES) $(MODEL_FILES) \
	    -v $(CELL_MODELS) +test=$$test > $(SIM_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $(SIM_DIR)/$$test.log); \
	  errors=$$(grep -c "^ERROR: " $(SIM_DIR)/$$test.log); \
	  echo "$$test: $$result (exit $$status, $$errors simulator errors)"; \
	  grep -m 3 "^ERROR: " $(SIM_DIR)/$$test.log; \
	  case "$$status $$errors $$result" in "0 0 BENCH PASS") ;; *) failed="$$failed $$test" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
	grep -h -e "^BENCH" -e "^FIGURE" $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(SIM_TESTS))) > $@

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# The second bench of the same top, with the runs and seeds of its sign-off
# entry. The core_clk period can be set, for example 0.8333 for the 1.2 GHz
# grade, and EXTRA_PLUSARGS adds to every run (+ring_period_ns=3.0).
EXTRA_DIR       := $(SIM_DIR)/extra
EXTRA_TOP       := rs_encoder_extra_tb
EXTRA_FILES     := tests/rs_encoder_extra_tb.sv
EXTRA_RUNS      ?= ingress:1 egress:2 hazard:3 skew:4 gating:5 counter_gates:6 counter_clear:7 counter_timing:8
EXTRA_PERIOD_NS ?= 0.9375
EXTRA_PLUSARGS  ?=

.PHONY: sim-extra equivalence-spares-case

sim-extra: $(EXTRA_DIR)/sim.passed

$(EXTRA_DIR)/sim.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(EXTRA_FILES) $(TB_DATA), \
	  $(POPPY) --version; echo "runs $(EXTRA_RUNS) period $(EXTRA_PERIOD_NS) $(EXTRA_PLUSARGS)")

$(EXTRA_DIR)/sim.passed: $(EXTRA_DIR)/sim.sha256
	rm -f $@
	@failed=""; \
	for run in $(EXTRA_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(POPPY_SIM) --top $(EXTRA_TOP) --seed $$seed $(EXTRA_FILES) $(RTL_FILES) $(MODEL_FILES) \
	    -v $(CELL_MODELS) +test=$$test +seed=$$seed +period_ns=$(EXTRA_PERIOD_NS) $(EXTRA_PLUSARGS) \
	    > $(EXTRA_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  result=$$(tail -1 $(EXTRA_DIR)/$$test.log); \
	  errors=$$(grep -c "^ERROR: " $(EXTRA_DIR)/$$test.log); \
	  echo "$$test: $$result (exit $$status, $$errors simulator errors)"; \
	  grep -m 3 -E "^ERROR(: | at )" $(EXTRA_DIR)/$$test.log; \
	  case "$$status $$errors $$result" in "0 0 BENCH PASS") ;; *) failed="$$failed $$test" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
	grep -h "^BENCH" $(foreach run,$(EXTRA_RUNS),$(EXTRA_DIR)/$(firstword $(subst :, ,$(run))).log) > $@

# ----------------------------------------------------------------------------
# Stripe window
# ----------------------------------------------------------------------------

# The locked workload run at one grade's core_clk period, inside a wrapper
# that prints when the stripes start and end.
STRIPES_DIR     := $(BUILD)/stripes
STRIPES_FILES   := tests/stripe_window_tb.sv

.PRECIOUS: $(STRIPES_DIR)/%.sha256

$(STRIPES_DIR)/%.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(TB_FILES) $(STRIPES_FILES) $(design_file_$*), \
	  $(POPPY) --version)

$(STRIPES_DIR)/%.log: $(STRIPES_DIR)/%.sha256
	$(POPPY_SIM) --top stripe_window_tb --seed 1 $(STRIPES_FILES) $(TB_FILES) $(RTL_FILES) $(MODEL_FILES) \
	  -v $(CELL_MODELS) +test=workload \
	  +period_ns=$$($(PYTHON) -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' $(design_file_$*)) \
	  > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@

# ----------------------------------------------------------------------------
# Scheduler traces
# ----------------------------------------------------------------------------

# The extra bench's schedule and every_code runs, with the trace probe bound
# into the encoder. The Makefile's schedule targets read the logs and write
# the vectors of every code.
TRACE_FILES     := tests/schedule_trace.sv
SCHEDULE_DIR    := $(SIM_DIR)/schedule
SCHEDULE_LOG    := $(SCHEDULE_DIR)/schedule.log
CODES_DIR       := $(SIM_DIR)/codes
CODES_LOG       := $(CODES_DIR)/every_code.log
CODES_VECTORS   := $(CODES_DIR)/vectors

# $(call trace_run,TEST,SEED,LOG,PLUSARGS) keeps the log of a traced run
# only when the bench passed with no simulator error, else leaves it as
# LOG.run.
define trace_run
	@mkdir -p $(dir $(3))
	@$(POPPY_SIM) --top $(EXTRA_TOP) --seed $(2) $(EXTRA_FILES) $(RTL_FILES) $(MODEL_FILES) $(TRACE_FILES) \
	  -v $(CELL_MODELS) +test=$(1) +seed=$(2) $(4) > $(3).run 2>&1; \
	status=$$?; \
	result=$$(tail -1 $(3).run); \
	errors=$$(grep -c "^ERROR: " $(3).run); \
	echo "$(1): $$result (exit $$status, $$errors simulator errors)"; \
	grep -m 3 "^ERROR" $(3).run; \
	case "$$status $$errors $$result" in "0 0 BENCH PASS") mv $(3).run $(3) ;; *) exit 1 ;; esac
endef

$(SCHEDULE_DIR)/sim.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(EXTRA_FILES) $(TRACE_FILES),$(POPPY) --version)

$(SCHEDULE_LOG): $(SCHEDULE_DIR)/sim.sha256
	$(call trace_run,schedule,6,$@)

$(CODES_DIR)/sim.sha256: $(CODES_VECTORS)/written FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(MODEL_FILES) $(EXTRA_FILES) $(TRACE_FILES) $(CODES_VECTORS)/written, \
	  $(POPPY) --version)

$(CODES_LOG): $(CODES_DIR)/sim.sha256
	$(call trace_run,every_code,7,$@,+vectors=$(CODES_VECTORS))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The layout's netlist goes through the same recipe with EQ_NETLIST set and
# an EQ_DIR of its own. The synthesis stages still guide that proof, since
# layout keeps the register names. Scan outputs are left out of both sides,
# because the chains are stitched after synthesis. EQ_SPARES names the
# layout's spare list: its flops, tied and unused, are taken off the copy of
# the netlist, and any other flop without a clock stops the job.
EQ_NETLIST   ?= $(SYNTH_NETLIST)
EQ_STAGES    ?= $(SYNTH_DIR)/stages
EQ_DIR       ?= $(BUILD)/eqcheck
EQ_BUDGET_S  ?= 3600
EQ_SPARES    ?=
EQ_INPUTS    := $(RTL_FILES) $(EQ_NETLIST) $(EQ_SPARES) tools/eqcheck_job.py

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call content_stamp,$@,$(EQ_INPUTS),$(GATESYN) --version; $(EQCHECK) --version; \
	  echo "vt $(SYNTH_VT) stages $(EQ_STAGES) budget $(EQ_BUDGET_S)")

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(STD_LIBS) $(SRAM_LIB)) --remove-port scan_out \
	  --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --folder $(EQ_DIR)/run --top $(DESIGN) \
	  --reference $(EQ_DIR)/ref.v --netlist $(EQ_NETLIST) $(if $(EQ_STAGES),--stages $(EQ_STAGES)) \
	  $(addprefix --lib ,$(STD_LIBS) $(SRAM_LIB)) --clock core_clk --clock ring_clk \
	  --hold scan_en=0 --remove-port scan_out --budget $(EQ_BUDGET_S) --threads $(THREADS) \
	  $(if $(EQ_SPARES),--spares $(EQ_SPARES))
	cd "$$(realpath $(EQ_DIR)/run)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out; exit $$status
	grep "Verdict" $(EQ_DIR)/run/eqcheck.out > $@

# The case is a netlist with a listed spare flop and a stray one, tied low
# alike. The job must stop on the stray flop before eqcheck runs.
EQ_CASE_DIR  := $(BUILD)/equivalence_spares_case

equivalence-spares-case:
	@rm -rf $(EQ_CASE_DIR) && mkdir -p $(EQ_CASE_DIR)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=tests/cases/spares_stray.v \
	  EQ_SPARES=tests/cases/spares_stray.txt EQ_DIR=$(EQ_CASE_DIR) > $(EQ_CASE_DIR)/case.log 2>&1; \
	status=$$?; grep -E "spare|no clock" $(EQ_CASE_DIR)/case.log | grep -v "^PLATFORM\|eqcheck_job.py"; \
	if [ $$status -ne 0 ] && grep -q "^flop stray_flop_q has no clock and is not in the spare list" $(EQ_CASE_DIR)/case.log \
	     && ! grep -q "spare_c00_flop_0" $(EQ_CASE_DIR)/case.log && [ ! -e $(EQ_CASE_DIR)/run/eqcheck.out ]; then \
	  echo "pass  the equivalence job stopped on the stray flop and took the listed spare"; \
	else \
	  echo "FAIL  the equivalence job did not stop on the stray flop (exit $$status), log $(EQ_CASE_DIR)/case.log"; exit 1; \
	fi
