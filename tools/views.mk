# ============================================================================
# views.mk
# Hand-off views from the final routed database
# ============================================================================

VIEWS_DIR        := $(BUILD)/views
VIEWS_WORK       := $(VIEWS_DIR)/work

# VIEWS_STAGE=9_cts, say, writes the abstract, models and constraints of an
# earlier stage for a trial, each named as a target. Before routing there is
# nothing to extract, and VIEWS_PARASITICS= (empty) times the models on
# placement estimates.
VIEWS_STAGE      ?= 12_final
VIEWS_DATABASE   := $(LAYOUT_DIR)/$(VIEWS_STAGE).odb
VIEWS_PARASITICS ?= $(VIEWS_DIR)/$(DESIGN).spef

VIEWS_INPUTS     := $(VIEWS_DATABASE) flow/settings.tcl flow/load.tcl
VIEWS_ENV        := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(VIEWS_WORK) \
                    VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_VERSIONS   := $(LAYPNR) -version; echo "$(VIEWS_ENV)"

# One abstract, netlist, SPEF and GDS serve every grade. The Liberty models
# and constraints are written for each grade and carry its name
# (rs_encoder_1200_ss.lib), so that a top cannot take one grade's for the
# other's.
VIEWS_LIBERTY    := $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade)_ss.lib $(VIEWS_DIR)/$(grade)_ff.lib)
VIEWS_SDC        := $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade)_func.sdc $(VIEWS_DIR)/$(grade)_shift.sdc)
VIEW_FILES       := $(addprefix $(VIEWS_DIR)/$(DESIGN), .lef .spef .v .gds) $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_DEF        := $(VIEWS_WORK)/$(DESIGN).def
VIEWS_TIMING     := $(VIEWS_DIR)/$(DESIGN)_timing.rst

# Liberty models by their timing corner. A model's name is its grade and
# corner (rs_encoder_1200_ss), and these split it.
CORNER_ss        := slow
CORNER_ff        := fast
view_corner       = $(lastword $(subst _, ,$(1)))
view_grade        = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# $(call view_run,NAME,SCRIPT,ENV[,FILES]) runs one view script in the router,
# with its log in the work folder. A view (FILES, else the target) that is
# missing or empty afterwards fails the recipe.
define view_run
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(or $(4),$@)
	$(VIEWS_ENV) $(3) $(LAYPNR) -exit flow/$(2).tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/$(1).log; exit 1; }
	@for view in $(or $(4),$@); do test -s $$view || { echo "$$view came out empty"; exit 1; }; done
endef

.PHONY: database-views views-check views-check-cases views-check-lef views-check-netlist \
        views-check-integration-pins views-check-integration-budgets integration-pins integration-pins-check

# The views of the database that VIEWS_STAGE names under BUILD. The
# Makefile's views target picks the database of the release.
database-views: $(VIEW_FILES) $(VIEWS_TIMING)
	@ls -l $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# ----------------------------------------------------------------------------
# Constraint sets
# ----------------------------------------------------------------------------

# Each grade's constraints of each mode are the files that its sign-off
# configuration reads in that mode, joined in their order, so that the views
# are written from the set that the layout was signed off with and read back
# against the same set (rs_encoder_1200_func.sdc from signoff/rs_encoder_1200.toml).
VIEWS_CONFIGS    ?= signoff
VIEWS_SETS       := $(VIEWS_WORK)/sets

$(VIEWS_SETS)/%.sdc: FORCE
	@$(PYTHON) scripts/config_sdc.py --config $(VIEWS_CONFIGS)/$(call view_grade,$*).toml \
	  --mode $(call view_corner,$*) --out $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/lef.sha256: $(VIEWS_DATABASE) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) flow/views_lef.tcl,$(VIEWS_VERSIONS))

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_WORK)/lef.sha256
	$(call view_run,lef,views_lef,VIEW_FILE=$@)
	@grep "^abstract:" $(VIEWS_WORK)/lef.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/spef.sha256: $(VIEWS_DATABASE) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) flow/views_spef.tcl,$(VIEWS_VERSIONS))

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_WORK)/spef.sha256
	$(call view_run,spef,views_spef,VIEW_FILE=$@)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The models are timed from copies of each grade's constraints without
# set_driving_cell, so that no arc carries the driver assumed for the block
# alone. The top times the ports with its own drivers.
VIEWS_MODEL_SDC  := $(foreach grade,$(GRADES),$(VIEWS_WORK)/$(grade)_func.sdc $(VIEWS_WORK)/$(grade)_shift.sdc)

# The read-back of the models drops -ignore_clock_latency from the bounds of
# the reset and scan ports. A Liberty arc always counts the clock latency, so
# with the option the model and the block would differ by it. The crossing
# bounds go too, because the model has no registers, and an empty register
# list would put them on every path.
VIEWS_CHECK_SDC  := $(foreach grade,$(GRADES),$(VIEWS_WORK)/$(grade)_func_check.sdc)

VIEWS_MODELS     := $(notdir $(VIEWS_LIBERTY:.lib=))
VIEWS_STAMPS     := $(VIEWS_MODELS:%=$(VIEWS_WORK)/liberty_%.sha256)
VIEWS_LATENCY    := $(VIEWS_MODELS:%=$(VIEWS_WORK)/clock_latency_%.txt)
VIEWS_SLACKS     := $(VIEWS_MODELS:%=$(VIEWS_WORK)/block_slacks_%.txt)

.SECONDARY: $(VIEWS_MODEL_SDC) $(VIEWS_CHECK_SDC) $(VIEWS_STAMPS) $(VIEWS_LATENCY) $(VIEWS_SLACKS) \
            $(foreach grade,$(GRADES),$(foreach mode,func shift,$(VIEWS_SETS)/$(grade)_$(mode).sdc))

$(VIEWS_WORK)/%_check.sdc: $(VIEWS_WORK)/%.sdc
	sed -e '/_registers/d' -e 's/ -ignore_clock_latency//' $< > $@
	@if grep -nE "ignore_clock_latency|_registers" $@; then echo "$@ still ignores clock latency"; exit 1; fi

$(VIEWS_WORK)/%.sdc: $(VIEWS_SETS)/%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still drives its inputs"; exit 1; fi

# Each stamp hashes its own grade's constraints, though it waits for all.
$(VIEWS_STAMPS): $(VIEWS_WORK)/liberty_%.sha256: $(VIEWS_DATABASE) $(VIEWS_MODEL_SDC) $(VIEWS_PARASITICS) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) $(VIEWS_WORK)/$(call view_grade,$*)_func.sdc \
	  $(VIEWS_WORK)/$(call view_grade,$*)_shift.sdc $(VIEWS_PARASITICS) flow/views_liberty.tcl, \
	  $(VIEWS_VERSIONS); echo "library $* corner $(CORNER_$(call view_corner,$*))")

# Each model is written in a session of its own, with one corner and one
# grade's constraints loaded, and also writes the clock insertion delay.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/%.lib: $(VIEWS_WORK)/liberty_%.sha256
	$(call view_run,liberty_$*,views_liberty,VIEW_FILE=$@ VIEWS_LIBRARY=$* \
	  VIEWS_CORNER=$(CORNER_$(call view_corner,$*)) SDC_FILE=$(VIEWS_WORK)/$(call view_grade,$*)_func.sdc \
	  SHIFT_SDC_FILE=$(VIEWS_WORK)/$(call view_grade,$*)_shift.sdc SPEF_FILE=$(VIEWS_PARASITICS) \
	  CLOCK_LATENCY=$(VIEWS_WORK)/clock_latency_$*.txt,$@ $(VIEWS_WORK)/clock_latency_$*.txt)
	@grep -E "^(parasitics|timing model|insertion delay):" $(VIEWS_WORK)/liberty_$*.log

$(VIEWS_LATENCY): $(VIEWS_WORK)/clock_latency_%.txt: $(VIEWS_DIR)/%.lib ;

# The block's slacks by port group under the grade's constraints, which its
# model must reproduce
$(VIEWS_SLACKS): $(VIEWS_WORK)/block_slacks_%.txt: $(VIEWS_WORK)/liberty_%.sha256 $(VIEWS_CHECK_SDC) \
                 flow/views_liberty_block.tcl flow/views_ports.tcl
	$(call view_run,block_slacks_$*,views_liberty_block,VIEWS_CORNER=$(CORNER_$(call view_corner,$*)) \
	  BLOCK_SLACKS=$@ SDC_FILE=$(VIEWS_WORK)/$(call view_grade,$*)_func_check.sdc \
	  SHIFT_SDC_FILE=$(VIEWS_WORK)/$(call view_grade,$*)_shift.sdc SPEF_FILE=$(VIEWS_PARASITICS))

# Insertion delay and hold sides of every grade, side by side
$(VIEWS_TIMING): $(VIEWS_LATENCY) $(VIEWS_SLACKS) scripts/integration_tables.py
	$(PYTHON) scripts/integration_tables.py timing \
	  $(foreach grade,$(GRADES),--grade $(grade) signoff/$(grade).limits.toml) --work $(VIEWS_WORK) --output $@ \
	  --source "as timed on $(VIEWS_STAGE).odb (sha256 $$(sha256sum $(VIEWS_DATABASE) | cut -c1-12)) with its SPEF"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# $(call sdc_rules,GRADE) writes the grade's func and shift constraints in
# one session, and reads them back against the grade's own.
define sdc_rules
$(VIEWS_WORK)/sdc_$(1).sha256: $(VIEWS_DATABASE) $(VIEWS_SETS)/$(1)_func.sdc $(VIEWS_SETS)/$(1)_shift.sdc FORCE
	$$(call content_stamp,$$@,$(VIEWS_INPUTS) $(VIEWS_SETS)/$(1)_func.sdc $(VIEWS_SETS)/$(1)_shift.sdc \
	  flow/views_sdc.tcl,$(VIEWS_VERSIONS))

$(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_DIR)/$(1)_shift.sdc &: $(VIEWS_WORK)/sdc_$(1).sha256
	$$(call view_run,sdc_$(1),views_sdc,SDC_FILE=$(VIEWS_SETS)/$(1)_func.sdc \
	  SHIFT_SDC_FILE=$(VIEWS_SETS)/$(1)_shift.sdc FUNC_SDC_VIEW=$(VIEWS_DIR)/$(1)_func.sdc \
	  SHIFT_SDC_VIEW=$(VIEWS_DIR)/$(1)_shift.sdc,$(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_DIR)/$(1)_shift.sdc)
	@grep "^constraints:" $(VIEWS_WORK)/sdc_$(1).log

views-check-sdc-$(1): $(VIEWS_DIR)/$(1)_func.sdc $(VIEWS_DIR)/$(1)_shift.sdc $(VIEWS_PARASITICS) \
                     $(VIEWS_SETS)/$(1)_func.sdc $(VIEWS_SETS)/$(1)_shift.sdc
	$$(call check_run,sdc_$(1),views_sdc_check,SDC_FILE=$(VIEWS_SETS)/$(1)_func.sdc \
	  SHIFT_SDC_FILE=$(VIEWS_SETS)/$(1)_shift.sdc FUNC_SDC_VIEW=$$(or $$(CHECK_FUNC_SDC),$(VIEWS_DIR)/$(1)_func.sdc) \
	  SHIFT_SDC_VIEW=$$(or $$(CHECK_SHIFT_SDC),$(VIEWS_DIR)/$(1)_shift.sdc) SPEF_FILE=$(VIEWS_PARASITICS),sdc read-back)
endef

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------

# The netlist and the DEF that the GDS is streamed from are written from the
# same database as the other views, with a list of its connections for the
# read-back.
$(VIEWS_WORK)/netlist.sha256: $(VIEWS_DATABASE) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) flow/views_netlist.tcl flow/views_connections.tcl,$(VIEWS_VERSIONS))

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DEF) $(VIEWS_WORK)/connections.txt &: $(VIEWS_WORK)/netlist.sha256
	$(call view_run,netlist,views_netlist,VIEW_FILE=$(VIEWS_DIR)/$(DESIGN).v DEF_FILE=$(VIEWS_DEF) \
	  CONNECTIONS_FILE=$(VIEWS_WORK)/connections.txt,$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DEF) $(VIEWS_WORK)/connections.txt)
	@grep "^netlist:" $(VIEWS_WORK)/netlist.log

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DEF) flow/merge_gds.py
	@rm -f $@
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(VIEWS_DEF) -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_gds="$(GDS_CELLS)" -rd empty_cells='fakeram7_.*' \
	  > $(VIEWS_WORK)/gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/gds.log; exit 1; }
	@tail -1 $(VIEWS_WORK)/gds.log

# ----------------------------------------------------------------------------
# Read-backs
# ----------------------------------------------------------------------------

# Each read-back takes the view under check from a variable of its own, so
# that the cases below can hand it a broken copy. Its last line starts with
# pass or FAIL.
CHECK_LEF        ?= $(VIEWS_DIR)/$(DESIGN).lef
CHECK_LIBERTY    ?=
CHECK_FUNC_SDC   ?=
CHECK_SHIFT_SDC  ?=
CHECK_NETLIST    ?= $(VIEWS_DIR)/$(DESIGN).v

VIEWS_CHECKS     := lef netlist $(addprefix liberty-,$(VIEWS_MODELS)) $(addprefix sdc-,$(GRADES)) \
                    integration-pins integration-budgets

# $(call check_run,NAME,SCRIPT,ENV,SUMMARY) runs one read-back in the router
# and prints its summary line, or its error and FAIL.
define check_run
	@mkdir -p $(VIEWS_WORK)
	@$(VIEWS_ENV) $(3) $(LAYPNR) -exit flow/$(2).tcl > $(VIEWS_WORK)/check_$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^$(4)" $(VIEWS_WORK)/check_$(1).log; then \
	  grep -E "^(same|DIFF) |differ as written|^database:" $(VIEWS_WORK)/check_$(1).log || true; \
	  echo "pass  $$(grep "^$(4)" $(VIEWS_WORK)/check_$(1).log | tail -1)"; \
	else \
	  grep -E "^(DIFF|only in|[a-z_]+ +(max|min) .*as written)|Error" $(VIEWS_WORK)/check_$(1).log | head -12; \
	  echo "FAIL  $(1) read-back: exit $$status, log $(VIEWS_WORK)/check_$(1).log"; exit 1; \
	fi
endef

views-check:
	@failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory views-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "views-check: $$(( $(words $(VIEWS_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

views-check-integration-pins: integration-pins-check

views-check-integration-budgets: integration-budgets-check

views-check-lef: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DEF)
	@$(PYTHON) scripts/check_lef.py --lef $(CHECK_LEF) --def $(VIEWS_DEF) --tech-lef $(GDS_LEFS) \
	  --settings flow/settings.tcl > $(VIEWS_WORK)/check_lef.log 2>&1; status=$$?; \
	grep -vE "^Warning" $(VIEWS_WORK)/check_lef.log | head -40; exit $$status

# The model must carry its grade's library name, and match the block under
# that grade's constraints.
$(addprefix views-check-liberty-,$(VIEWS_MODELS)): views-check-liberty-%: $(VIEWS_DIR)/%.lib \
    $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_WORK)/block_slacks_%.txt $(VIEWS_CHECK_SDC)
	$(call check_run,liberty_$*,views_liberty_check,VIEWS_CORNER=$(CORNER_$(call view_corner,$*)) \
	  VIEWS_LIBRARY=$* VIEW_FILE=$(or $(CHECK_LIBERTY),$(VIEWS_DIR)/$*.lib) LEF_FILE=$(VIEWS_DIR)/$(DESIGN).lef \
	  CHECK_SDC_FILE=$(VIEWS_WORK)/$(call view_grade,$*)_func_check.sdc \
	  BLOCK_SLACKS=$(VIEWS_WORK)/block_slacks_$*.txt,liberty read-back)

$(foreach grade,$(GRADES),$(eval $(call sdc_rules,$(grade))))

.PHONY: $(addprefix views-check-liberty-,$(VIEWS_MODELS)) $(addprefix views-check-sdc-,$(GRADES))

views-check-netlist: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_WORK)/connections.txt
	$(call check_run,netlist,views_netlist_check,VIEW_FILE=$(CHECK_NETLIST) \
	  CONNECTIONS_FILE=$(VIEWS_WORK)/connections.txt,netlist read-back)

# ----------------------------------------------------------------------------
# Pin table of the integration notes
# ----------------------------------------------------------------------------

INTEGRATION_PINS := doc/integration_pins.rst

integration-pins: $(VIEWS_DIR)/$(DESIGN).lef
	$(PYTHON) scripts/integration_tables.py pins --lef $< --output $(INTEGRATION_PINS)

integration-pins-check: $(VIEWS_DIR)/$(DESIGN).lef
	@$(PYTHON) scripts/integration_tables.py pins --lef $< --output $(VIEWS_WORK)/integration_pins.rst > /dev/null
	@cmp -s $(VIEWS_WORK)/integration_pins.rst $(INTEGRATION_PINS) \
	  && echo "pass  $(INTEGRATION_PINS) matches the abstract" \
	  || { echo "FAIL  $(INTEGRATION_PINS) is out of date: run make integration-pins"; exit 1; }

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------

# Each case is a copy of a view with one fault, written into the work folder
# from the current view, or another grade's view in place of the right one.
# Its read-back must fail on the fault, shown by the line named here, and not
# on an error of its own.
VIEWS_CASES      := $(VIEWS_WORK)/cases

views-check-cases: $(VIEW_FILES)
	@mkdir -p $(VIEWS_CASES)
	@failed=0; \
	run_case() { \
	  name=$$1; expected=$$2; shift 2; \
	  $(MAKE) --no-print-directory "$$@" > $(VIEWS_CASES)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "$$expected" $(VIEWS_CASES)/$$name.log; then \
	    echo "pass  $$name failed as it must: $$(grep -E "$$expected" $(VIEWS_CASES)/$$name.log | head -1)"; \
	  else \
	    echo "FAIL  $$name did not fail on its fault (exit $$status), log $(VIEWS_CASES)/$$name.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	}; \
	$(PYTHON) scripts/views_bad_inputs.py lef --pin ring_in_valid --shift 0.048 \
	  --input $(VIEWS_DIR)/$(DESIGN).lef --output $(VIEWS_CASES)/pin_moved.lef; \
	run_case lef-pin-moved "^fault: pin ring_in_valid: shapes" views-check-lef CHECK_LEF=$(VIEWS_CASES)/pin_moved.lef; \
	$(PYTHON) scripts/views_bad_inputs.py lef --notch-layer M5 \
	  --input $(VIEWS_DIR)/$(DESIGN).lef --output $(VIEWS_CASES)/notch_obstructed.lef; \
	run_case lef-notch-obstructed "^fault: M5: .* 1.000 um2 in the notch" views-check-lef \
	  CHECK_LEF=$(VIEWS_CASES)/notch_obstructed.lef; \
	$(PYTHON) scripts/views_bad_inputs.py liberty --pin m_axis_tready --arc setup_rising --offset 50 \
	  --input $(VIEWS_DIR)/$(DESIGN)_ss.lib --output $(VIEWS_CASES)/arc_edited_ss.lib; \
	run_case liberty-arc-edited "^DIFF  egress_in +max" views-check-liberty-$(DESIGN)_ss \
	  CHECK_LIBERTY=$(VIEWS_CASES)/arc_edited_ss.lib; \
	run_case liberty-other-grade "Error.*library $(DESIGN)_ff, not $(DESIGN)_1200_ff" \
	  views-check-liberty-$(DESIGN)_1200_ff CHECK_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_ff.lib; \
	$(PYTHON) scripts/views_bad_inputs.py liberty --library $(DESIGN)_1200_ss \
	  --input $(VIEWS_DIR)/$(DESIGN)_ss.lib --output $(VIEWS_CASES)/other_grade_renamed_ss.lib; \
	run_case liberty-other-grade-renamed "^DIFF  core_clk +period" views-check-liberty-$(DESIGN)_1200_ss \
	  CHECK_LIBERTY=$(VIEWS_CASES)/other_grade_renamed_ss.lib; \
	$(PYTHON) scripts/views_bad_inputs.py sdc --pattern "^set_output_delay .* -max .*m_axis_tdata" \
	  --input $(VIEWS_DIR)/$(DESIGN)_func.sdc --output $(VIEWS_CASES)/line_dropped_func.sdc; \
	run_case sdc-line-dropped "slack [-0-9.]+, as written none" views-check-sdc-$(DESIGN) \
	  CHECK_FUNC_SDC=$(VIEWS_CASES)/line_dropped_func.sdc; \
	run_case sdc-other-grade "slack [-0-9.]+, as written [-0-9.]+" views-check-sdc-$(DESIGN)_1200 \
	  CHECK_FUNC_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc; \
	$(PYTHON) scripts/views_bad_inputs.py netlist --pattern "^input" \
	  --input $(VIEWS_DIR)/$(DESIGN).v --output $(VIEWS_CASES)/instance_removed.v; \
	run_case netlist-instance-removed "^only in the database: instance input" views-check-netlist \
	  CHECK_NETLIST=$(VIEWS_CASES)/instance_removed.v; \
	echo "views-check-cases: $$((8 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
