# ============================================================================
# power.mk
# Power estimate of a layout stage on the workload
# ============================================================================

# POWER_STAGE names a saved stage of LAYOUT_DIR, and POWER_DB can name
# another database, for example a trial's. Each grade runs the workload at its
# own period on the stage's netlist and is estimated with its func SDC.
POWER_STAGE     ?= 12_final
POWER_DB        ?= $(LAYOUT_DIR)/$(POWER_STAGE).odb
POWER_DIR       ?= $(BUILD)/power/$(POWER_STAGE)
POWER_NETLIST   := $(POWER_DIR)/$(POWER_STAGE).v
POWER_SEED      ?= 1
POWER_TREE      := $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_%,$(POWER_STAGE)),0,1)

grade_period_ns  = $(shell $(PYTHON) -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"][0])' $(design_file_$(1)))

.PHONY: power-estimate
.PRECIOUS: $(POWER_DIR)/%.saif $(POWER_DIR)/%.json

$(POWER_NETLIST): $(POWER_DB) flow/stage_netlist.tcl flow/settings.tcl
	@mkdir -p $(POWER_DIR)
	@STAGE_DB=$(POWER_DB) STAGE_NETLIST=$@ $(LAYPNR) -exit flow/stage_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# The locked testbench's workload run on the netlist, from X, without cell
# timing. Poppy writes the toggles of every net of the top scope.
$(POWER_DIR)/%.saif: $(POWER_NETLIST) $(CELL_VT_MODELS) $(TB_FILES) $(MODEL_FILES)
	@timeout $(CHECK_TIMEOUT_S) env $(POPPY_GATES) --top $(TB_TOP) --seed $(POWER_SEED) $(TB_FILES) \
	  $(POWER_NETLIST) $(MODEL_FILES) $(GATE_MODELS) +test=workload +period_ns=$(call grade_period_ns,$*) \
	  --activity $@.run --activity-scope $(TB_TOP).dut > $(POWER_DIR)/$*_workload.log 2>&1; \
	status=$$?; errors=$$(grep -c "^ERROR: " $(POWER_DIR)/$*_workload.log); \
	result=$$(tail -1 $(POWER_DIR)/$*_workload.log); \
	echo "workload on $(notdir $(POWER_NETLIST)) at $(call grade_period_ns,$*) ns: $$result (exit $$status, $$errors simulator errors)"; \
	case "$$status $$errors $$result" in "0 0 BENCH PASS") ;; *) rm -f $@.run; exit 1 ;; esac
	@mv $@.run $@

$(POWER_DIR)/%.json: $(POWER_DIR)/%.saif $(POWER_DB) flow/power.tcl flow/settings.tcl constraints/%_func.sdc
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) POWER_DB=$(POWER_DB) POWER_SDC=constraints/$*_func.sdc \
	  POWER_TREE=$(POWER_TREE) POWER_ACTIVITY=$< POWER_REPORT=$(POWER_DIR)/$* \
	  $(LAYPNR) -exit flow/power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*_power.log; exit 1; }

power-estimate: $(foreach grade,$(GRADES),$(POWER_DIR)/$(grade).json)
	@for grade in $(GRADES); do \
	  $(PYTHON) scripts/power_estimate.py summary --estimate $(POWER_DIR)/$$grade --limits signoff/$$grade.limits.toml \
	    --stage $(POWER_STAGE) --grade $$grade --out $(POWER_DIR)/$$grade.txt || exit 1; \
	done
