# ============================================================================
# checks.mk
# Simulator recipes of the scan and reset checks
# ============================================================================

CHECKS_DIR       ?= build/checks
CHECK_TIMEOUT_S  ?= 600
SCAN_CHAIN_COUNT := 8

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models RVT cells only. The LVT and SLVT twins are written into the
# build folder from them, and no copy enters the repository.
CELL_MODEL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
CELL_RVT_MODELS  := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CELL_VT_MODELS   := $(CHECKS_DIR)/cells_lvt_slvt.v
GATE_MODELS      := $(addprefix -v ,$(CELL_RVT_MODELS) $(CELL_VT_MODELS) $(CELL_MODEL_DIR)/empty.v)

# Netlists run from X with the cell models and without their timing checks.
# The simulator command starts with a variable assignment, so it is run
# under env behind timeout.
POPPY_GATES      := $(POPPY_SIM) -nospecify

$(CELL_VT_MODELS): scripts/cell_variants.py $(CELL_RVT_MODELS)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_variants.py --models $(CELL_MODEL_DIR) --suffix L --suffix SL --output $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The shift patterns pass through the bank enable flops, so the banks read
# words that were never written, and the SRAM model's check of such reads is
# turned off here.

.PHONY: check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist

check-scan-shift: $(CELL_VT_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(FINAL_NETLIST) || { echo "FAIL  scan shift: no netlist $(FINAL_NETLIST)"; exit 1; }
	@lengths=$$($(PYTHON) scripts/scan_lengths.py --chains $(SCAN_CHAIN_LIST) --count $(SCAN_CHAIN_COUNT)) \
	  || { echo "FAIL  scan shift: cannot read $(SCAN_CHAIN_LIST)"; exit 1; }; \
	timeout $(CHECK_TIMEOUT_S) env $(POPPY_GATES) --top scan_shift_tb tests/scan_shift_tb.sv \
	  $(FINAL_NETLIST) $(MODEL_FILES) $(GATE_MODELS) $$lengths +sram_reads_unchecked \
	  > $(CHECKS_DIR)/scan_shift.log 2>&1; \
	status=$$?; \
	grep -E "^chain [0-9]+:" $(CHECKS_DIR)/scan_shift.log | head -$$(( $(SCAN_CHAIN_COUNT) * 6 )); \
	if [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan_shift.log; then \
	  echo "pass  scan shift:$$(grep "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan_shift.log | cut -d: -f2-)"; \
	else \
	  grep -E "^SCAN SHIFT FAIL" $(CHECKS_DIR)/scan_shift.log || tail -5 $(CHECKS_DIR)/scan_shift.log; \
	  echo "FAIL  scan shift: exit $$status, log $(CHECKS_DIR)/scan_shift.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Control outputs through reset
# ----------------------------------------------------------------------------

# $(call reset_x_run,VIEW,COMMAND) runs the reset testbench on one view of
# the design and judges its verdict line.
define reset_x_run
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECK_TIMEOUT_S) env $(2) > $(CHECKS_DIR)/reset_x_$(1).log 2>&1; \
	status=$$?; \
	grep -E "^ +[0-9.]+ ns: |^(core|ring)_clk: " $(CHECKS_DIR)/reset_x_$(1).log; \
	if [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(CHECKS_DIR)/reset_x_$(1).log; then \
	  echo "pass  reset X: $(1)"; \
	elif grep -q "^RESET X FAIL" $(CHECKS_DIR)/reset_x_$(1).log; then \
	  echo "FAIL  reset X: $(1):$$(grep "^RESET X FAIL" $(CHECKS_DIR)/reset_x_$(1).log | cut -d: -f2-)"; exit 1; \
	else \
	  tail -5 $(CHECKS_DIR)/reset_x_$(1).log; \
	  echo "FAIL  reset X: $(1) did not finish (exit $$status), log $(CHECKS_DIR)/reset_x_$(1).log"; exit 1; \
	fi
endef

# Both views run even when the first fails.
check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@status=0; verdicts=""; \
	for view in rtl netlist; do \
	  $(MAKE) --no-print-directory check-reset-x-$$view > $(CHECKS_DIR)/reset_x_$$view.out 2>&1 || status=1; \
	  cat $(CHECKS_DIR)/reset_x_$$view.out; \
	  verdicts="$$verdicts$${verdicts:+ | }$$(grep -E "^(pass|FAIL)  " $(CHECKS_DIR)/reset_x_$$view.out | tail -1 | cut -c16-)"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL  reset X: $$verdicts"; exit 1; fi; \
	echo "pass  reset X: $$verdicts"

check-reset-x-rtl:
	$(call reset_x_run,rtl,$(POPPY_SIM) --top reset_x_tb tests/reset_x_tb.sv $(RTL_FILES) $(MODEL_FILES) \
	  -v $(CELL_MODELS))

check-reset-x-netlist: $(CELL_VT_MODELS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL  reset X: netlist: no netlist $(FINAL_NETLIST)"; exit 1; }
	$(call reset_x_run,netlist,$(POPPY_GATES) --top reset_x_tb tests/reset_x_tb.sv $(FINAL_NETLIST) \
	  $(MODEL_FILES) $(GATE_MODELS))
