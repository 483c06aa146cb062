# ============================================================================
# Makefile
# Build targets of the rs_encoder block
# ============================================================================

DESIGN        := rs_encoder
BUILD         := build/$(DESIGN)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
THREADS       ?= 4

RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
MODEL_FILES   ?= $(sort $(wildcard models/*.sv))
# Synthesis and layout close against the 1.2 GHz grade's constraints, the
# tighter of the two grades (see Speed grades below).
GRADES        := $(DESIGN) $(DESIGN)_1200
design_file_$(DESIGN)      := design.json
design_file_$(DESIGN)_1200 := design_1200.json
GRADE_MODES   := func shift
FLOW_GRADE    := $(DESIGN)_1200
SDC_FUNC      := constraints/$(FLOW_GRADE)_func.sdc
SDC_SHIFT     := constraints/$(FLOW_GRADE)_shift.sdc

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,COMMANDS) writes the sha256 of the files and
# the output of the commands, and replaces the stamp only when that changes. A
# stage that depends on the stamp is then redone when its inputs change in
# content, whatever their dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.DELETE_ON_ERROR:
.PHONY: all ci synth sdc-check equivalence sim-lint sim FORCE

all: sim-lint synth sdc-check equivalence

# the landing checks, as continuous integration runs them
ci:
	bash scripts/ci.sh

FORCE:

include tools/tools.mk
-include tools/layout.mk
-include tools/views.mk
include tools/checks.mk
-include tools/power.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Inputs default to the final layout. Any can be set on the command line,
# for example FINAL_DEF=$(BUILD)/layout/8_resize.def before routing.
FINAL_DEF        ?= $(BUILD)/layout/final.def
FINAL_NETLIST    ?= $(BUILD)/layout/final.v
FLOORPLAN_DEF    ?= $(BUILD)/layout/1_floorplan.def
SLICES_DEF       ?= $(BUILD)/layout/6_slices.def
SLICE_SETTINGS   ?= flow/settings.tcl
SCAN_CHAIN_LIST  ?= $(BUILD)/layout/9_cts_scan_chains.txt
CLOCK_REPORTS    ?= $(addprefix $(BUILD)/layout/reports/,9_cts_clocks.rpt 11_recover_clocks.rpt)
CLOCK_CORNERS    ?= slow fast
DESIGN_FILE      ?= design.json
SPARE_LIST       ?= $(BUILD)/layout/spares.txt
SPARE_SETTINGS   ?= flow/settings.tcl
# On an ECO layout, the spares that the map took, which must be in use
SPARES_USED      ?=

OWN_CHECKS       := scan-shift reset-x slvt utilization clock-tree bank-latency slices spares

.PHONY: own-checks own-checks-cases spares-check spares-check-case signoff $(addprefix check-,$(OWN_CHECKS))

check-slvt:
	$(PYTHON) scripts/check_slvt.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR)

check-utilization:
	$(PYTHON) scripts/check_utilization.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --spares $(SPARE_LIST)

# Spare counts by region and cell, their fixed places, and the distance from
# every control register to the nearest cluster
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --spares $(SPARE_LIST) --settings $(SPARE_SETTINGS) \
	  --platform $(PLATFORM_DIR) $(if $(SPARES_USED),--used $(SPARES_USED))

spares-check: check-spares

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py $(addprefix --report ,$(CLOCK_REPORTS)) --design $(DESIGN_FILE) \
	  $(addprefix --corner ,$(CLOCK_CORNERS))

check-bank-latency:
	$(PYTHON) scripts/check_bank_latency.py --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR)

check-slices:
	$(PYTHON) scripts/check_slices.py --def $(FINAL_DEF) --slices-def $(SLICES_DEF) --settings $(SLICE_SETTINGS)

# Files that each check reads, from the variables that its recipe passes
close             := )
reads_scan-shift   = $(FINAL_NETLIST) $(SCAN_CHAIN_LIST)
reads_reset-x      = $(addsuffix *.sv,$(sort $(dir $(RTL_FILES)))) $(FINAL_NETLIST)
reads_slvt         = $(FINAL_DEF)
reads_utilization  = $(FINAL_DEF) $(FLOORPLAN_DEF) $(SPARE_LIST)
reads_clock-tree   = $(CLOCK_REPORTS) $(DESIGN_FILE)
reads_bank-latency = $(FINAL_NETLIST)
reads_slices       = $(FINAL_DEF) $(SLICES_DEF)
reads_spares       = $(FINAL_DEF) $(SPARE_LIST) $(SPARES_USED)

# One line for each check, with its time and figure and the files it read,
# then the count
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory check-$$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  figure=$$(grep -E "^(pass|FAIL)  " $(CHECKS_DIR)/$$check.log | tail -1 | cut -c7-); \
	  printf '%-5s %-13s %4d s  %s\n' $$result $$check $$(( $$(date +%s) - start )) "$$figure"; \
	  case $$check in $(foreach check,$(OWN_CHECKS),$(check)$(close) reads="$(reads_$(check))" ;;) esac; \
	  echo "      reads $$reads"; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each case is a deliberately bad input in tests/cases. Its check must fail
# on the target, shown by the line named here, and not on an error of its
# own. The scan case shifts through the placed netlist.
SCAN_CASE_NETLIST ?= $(BUILD)/layout/8_resize.v

own-checks-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@failed=0; \
	run_case() { \
	  name=$$1; expected=$$2; shift 2; \
	  $(MAKE) --no-print-directory "$$@" CHECKS_DIR=$(CHECKS_DIR)/cases > $(CHECKS_DIR)/cases/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "$$expected" $(CHECKS_DIR)/cases/$$name.log; then \
	    echo "pass  $$name failed as it must: $$(grep -E "$$expected" $(CHECKS_DIR)/cases/$$name.log | head -1)"; \
	  else \
	    echo "FAIL  $$name did not fail on its target (exit $$status), log $(CHECKS_DIR)/cases/$$name.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	}; \
	run_case scan-shift "^SCAN SHIFT FAIL: 8 of 8 chains" check-scan-shift \
	  SCAN_CHAIN_LIST=tests/cases/scan_chains_short.txt FINAL_NETLIST=$(SCAN_CASE_NETLIST); \
	run_case reset-x "^FAIL  reset X: netlist: s_axis_tready not 0 in reset" check-reset-x-netlist \
	  FINAL_NETLIST=tests/cases/reset_x_unreset.v; \
	run_case slvt "^FAIL  slvt: 37.5 %" check-slvt FINAL_DEF=tests/cases/slvt_heavy.def; \
	run_case utilization "^FAIL  utilization: 0.0 % at the floorplan" check-utilization \
	  FINAL_DEF=tests/cases/utilization_sparse.def FLOORPLAN_DEF=tests/cases/utilization_sparse.def; \
	run_case clock-tree "core_clk at SS: skew 166.0 over 93.8" check-clock-tree \
	  CLOCK_REPORTS=tests/cases/clock_tree_wide_skew.rpt; \
	run_case bank-latency "^FAIL  bank latency: 7 to 7 flops, 8 to 8 cycles" check-bank-latency \
	  FINAL_NETLIST=tests/cases/bank_latency_long.v; \
	run_case slices "^FAIL  slices: 2 of 6 registers in place" check-slices \
	  FINAL_DEF=tests/cases/slices_moved.def SLICES_DEF=tests/cases/slices_stage.def \
	  SLICE_SETTINGS=tests/cases/slices_settings.tcl; \
	run_case spares "u_ingress.write_q.0.._DFFE_PP_ is 56.8 um from the nearest cluster" check-spares \
	  FINAL_DEF=tests/cases/spares_sparse.def SPARE_LIST=tests/cases/spares_sparse.txt \
	  SPARE_SETTINGS=tests/cases/spares_settings.tcl; \
	echo "own-checks-cases: $$((8 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The spare check's case alone: two clusters where three are due, and two
# control registers out of reach
SPARES_CASE_LOG  := $(BUILD)/spares_case.log

spares-check-case:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory check-spares FINAL_DEF=tests/cases/spares_sparse.def \
	  SPARE_LIST=tests/cases/spares_sparse.txt SPARE_SETTINGS=tests/cases/spares_settings.tcl \
	  > $(SPARES_CASE_LOG) 2>&1; status=$$?; grep -E "^(FAIL|pass)|over 15" $(SPARES_CASE_LOG); \
	if [ $$status -ne 0 ] && grep -q "u_ingress.write_q.0.._DFFE_PP_ is 56.8 um from the nearest cluster" \
	     $(SPARES_CASE_LOG) && grep -q "band: 1 clusters, expected 2" $(SPARES_CASE_LOG); then \
	  echo "pass  spare check failed as it must on the missing cluster and the far registers"; \
	else \
	  echo "FAIL  spare check did not fail on tests/cases/spares_sparse.def (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Schedule model against the RTL
# ----------------------------------------------------------------------------

# The simulator recipes of the traced runs stand in tools/tools.mk. The
# vectors' column count is the every_code run's CODE_COLUMNS.
FIGURES_FILE    := $(SCHEDULE_DIR)/figures.txt
CODE_COLUMNS    := 10
TIED_TESTS      := test_first_pair_waits_for_the_ingress_lag test_pairs_are_taken_two_cycles_apart \
                   test_freed_context_is_reused_after_the_free_delay \
                   test_egress_credit_is_held_until_the_sink_takes_the_word test_cycle_counts_match_the_rtl
MODEL_CASE_DIR  := $(BUILD)/model_cases
CODES_CASE      := tests/cases/egress_single_credit.patch
CODES_CASE_DIR  := $(BUILD)/codes_case

.PHONY: model schedule-figures schedule-compare schedule-contexts sim-codes model-cases schedule-compare-case \
        sim-codes-case

$(CODES_VECTORS)/written: model/gen_vectors.py model/rs_model.py
	$(PYTHON) model/gen_vectors.py --codes $(CODES_VECTORS) --columns $(CODE_COLUMNS)
	sha256sum $(CODES_VECTORS)/*.hex > $@

$(FIGURES_FILE): $(SCHEDULE_LOG) model/schedule_trace.py
	$(PYTHON) model/schedule_trace.py figures $(SCHEDULE_LOG) --out $@

schedule-figures: $(FIGURES_FILE)

# Both models' tests, the schedule model's against the figures of the RTL
model: $(FIGURES_FILE)
	cd model && SCHEDULE_FIGURES=$(abspath $(FIGURES_FILE)) $(PYTHON) -m unittest discover -p 'test_*.py'

schedule-compare: $(SCHEDULE_LOG)
	$(PYTHON) model/schedule_trace.py compare $(SCHEDULE_LOG) --verbose

# The model's throughput of both pipelines with 4, 6 and 8 contexts
schedule-contexts:
	$(PYTHON) model/schedule.py --contexts-table

# Every valid code, each parity beat checked against the model's vectors in
# the bench and each phase's events against the schedule model
sim-codes: $(CODES_LOG)
	$(PYTHON) model/schedule_trace.py compare $(CODES_LOG) --every-code

# Figure files that the tied tests must refuse: every figure moved by one,
# one figure left out, and no file at all
model-cases:
	@mkdir -p $(MODEL_CASE_DIR)
	@failed=0; \
	run_case() { \
	  name=$$1; figures=$$2; expected=$$3; missed=0; \
	  (cd model && SCHEDULE_FIGURES=$(abspath .)/$$figures $(PYTHON) -m unittest test_schedule.Release20Test) \
	    > $(MODEL_CASE_DIR)/$$name.log 2>&1 && { echo "FAIL  $$name: the model tests passed"; failed=1; return; }; \
	  for test in $(TIED_TESTS); do \
	    if ! grep -A12 "^FAIL: $$test " $(MODEL_CASE_DIR)/$$name.log | grep -qE "$$expected"; then \
	      echo "FAIL  $$name: $$test did not fail on the figures, log $(MODEL_CASE_DIR)/$$name.log"; missed=1; \
	    fi; \
	  done; \
	  [ $$missed -eq 0 ] && echo "pass  $$name: the $(words $(TIED_TESTS)) tied tests failed as they must"; \
	  [ $$missed -eq 0 ] || failed=1; \
	}; \
	run_case changed tests/cases/schedule_figures_changed.txt "the model differs from the RTL|AssertionError: [0-9]+ != [0-9]+"; \
	run_case short tests/cases/schedule_figures_short.txt "egress_spacing of 1\+16 over 1 columns appears 0 times"; \
	run_case missing tests/cases/no_figures.txt "no_figures.txt is missing"; \
	[ $$failed -eq 0 ]

# A trace of the lone 32+8 column with one butterfly moved a cycle later
schedule-compare-case:
	@mkdir -p $(MODEL_CASE_DIR)
	@$(PYTHON) model/schedule_trace.py compare tests/cases/schedule_trace_shifted.log > $(MODEL_CASE_DIR)/compare.log 2>&1; \
	status=$$?; cat $(MODEL_CASE_DIR)/compare.log; \
	if [ $$status -eq 1 ] && grep -q "cycle 74 after the first beat: RTL \[\], model \[('op', 0, 0, 1)\]" $(MODEL_CASE_DIR)/compare.log; then \
	  echo "pass  the comparison found the moved butterfly"; \
	else \
	  echo "FAIL  the comparison did not find the moved butterfly (exit $$status)"; exit 1; \
	fi

# The every-code run on a copy of the RTL with the egress credit cut to one
sim-codes-case:
	@rm -rf $(CODES_CASE_DIR) && mkdir -p $(CODES_CASE_DIR)
	@cp -r rtl $(CODES_CASE_DIR)/ && patch -s -p1 -d $(CODES_CASE_DIR) < $(CODES_CASE)
	@$(MAKE) --no-print-directory sim-codes BUILD=$(CODES_CASE_DIR) \
	  RTL_FILES="$(addprefix $(CODES_CASE_DIR)/,$(RTL_FILES))" > $(CODES_CASE_DIR)/case.log 2>&1; \
	status=$$?; grep -m 6 "FAIL" $(CODES_CASE_DIR)/case.log; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL  schedule: [0-9]+ of 288 phases differ" $(CODES_CASE_DIR)/case.log; then \
	  echo "pass  sim-codes failed as it must on $(CODES_CASE)"; \
	else \
	  echo "FAIL  sim-codes did not fail on $(CODES_CASE) (exit $$status), log $(CODES_CASE_DIR)/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# RUN names the run in the titles (RUN=14), and PICTURE_OUT is the file that
# route-picture and congestion-map write.
RUN               ?=
RUN_NAME          := $(DESIGN)$(if $(RUN), run $(RUN))
PICTURE_DEF       ?= $(BUILD)/layout/final.def
PICTURE_ARGS      := --platform $(PLATFORM_DIR) --settings flow/settings.tcl
CONGESTION_REPORT ?= $(BUILD)/layout/reports/10_grt_congestion.rpt
CONGESTION_DEF    ?= $(BUILD)/layout/10_grt.def

.PHONY: picture route-picture congestion-map congestion-map-cases

picture: $(PICTURE_DEF)
	$(PYTHON) scripts/draw_floorplan.py --def $(PICTURE_DEF) $(PICTURE_ARGS) \
	  --title "$(RUN_NAME): standard cells by unit in $(notdir $(PICTURE_DEF))" \
	  --out doc/images/$(DESIGN)_layout.png

route-picture: $(BUILD)/layout/final.png
	@test -n "$(PICTURE_OUT)" || { echo "route-picture: name the file with PICTURE_OUT=PATH"; exit 1; }
	@mkdir -p $(dir $(PICTURE_OUT))
	cp $< $(PICTURE_OUT)

congestion-map:
	@test -n "$(PICTURE_OUT)" || { echo "congestion-map: name the file with PICTURE_OUT=PATH"; exit 1; }
	@mkdir -p $(dir $(PICTURE_OUT))
	$(PYTHON) scripts/draw_congestion.py --report $(CONGESTION_REPORT) --def $(CONGESTION_DEF) $(PICTURE_ARGS) \
	  --title "$(RUN_NAME): congested gcells in $(notdir $(CONGESTION_REPORT))" --out $(PICTURE_OUT)

# The case is a congestion report cut off inside a record. The map must
# refuse it with exit 1 and the reason, and write no picture.
CONGESTION_CASE     := tests/cases/congestion_truncated.rpt
CONGESTION_CASE_OUT := $(BUILD)/pictures/congestion_case.png

congestion-map-cases:
	@mkdir -p $(dir $(CONGESTION_CASE_OUT))
	@rm -f $(CONGESTION_CASE_OUT)
	@$(PYTHON) scripts/draw_congestion.py --report $(CONGESTION_CASE) --def $(CONGESTION_DEF) $(PICTURE_ARGS) \
	  --title case --out $(CONGESTION_CASE_OUT) > $(CONGESTION_CASE_OUT:.png=.log) 2>&1; status=$$?; \
	  cat $(CONGESTION_CASE_OUT:.png=.log); \
	  if [ $$status -eq 1 ] && grep -q "ends inside the record" $(CONGESTION_CASE_OUT:.png=.log) \
	     && [ ! -e $(CONGESTION_CASE_OUT) ]; then \
	    echo "draw_congestion refused the truncated report, as it must"; \
	  else \
	    echo "draw_congestion did not refuse the truncated report (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Worst paths of a sign-off run
# ----------------------------------------------------------------------------

# The record is written from the timing folder of a sign-off run. The layout
# that the run timed is not in its output, so SIGNOFF_LAYOUT must name it,
# for example SIGNOFF_LAYOUT="the routed layout of run 14".
SIGNOFF_DIR      ?= build/signoff/$(DESIGN)
SIGNOFF_LAYOUT   ?=
OUT              ?= runs/worst_paths.rst
WORST_PATHS_DIR  ?= build/worst_paths
WORST_PATHS_CONFIG ?= signoff/$(DESIGN).toml
WORST_CASE_DIR   := build/worst_paths_case

.PHONY: worst-paths worst-paths-case

worst-paths:
	$(PYTHON) scripts/worst_paths.py --signoff-dir $(SIGNOFF_DIR) --layout "$(SIGNOFF_LAYOUT)" \
	  --config $(WORST_PATHS_CONFIG) --top $(DESIGN) --work $(WORST_PATHS_DIR) --out $(OUT)

# A copy of the sign-off folder, linked file by file, with the func SS
# sta.tsv cut short. The script must stop on it with its own message.
worst-paths-case:
	@rm -rf $(WORST_CASE_DIR) && mkdir -p $(WORST_CASE_DIR)
	@cp -rs $(abspath $(SIGNOFF_DIR))/. $(WORST_CASE_DIR)/signoff
	@rm $(WORST_CASE_DIR)/signoff/timing/func/SS/sta.tsv
	@head -n 20000 $(SIGNOFF_DIR)/timing/func/SS/sta.tsv > $(WORST_CASE_DIR)/signoff/timing/func/SS/sta.tsv
	@$(PYTHON) scripts/worst_paths.py --signoff-dir $(WORST_CASE_DIR)/signoff --layout "a cut copy" \
	  --config signoff/$(DESIGN).toml --top $(DESIGN) --work $(WORST_CASE_DIR)/work \
	  --out $(WORST_CASE_DIR)/worst_paths.rst > $(WORST_CASE_DIR)/case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "sta.tsv: no end line, the file is cut short" $(WORST_CASE_DIR)/case.log; then \
	  echo "pass  worst paths failed as it must: $$(tail -1 $(WORST_CASE_DIR)/case.log)"; \
	else \
	  echo "FAIL  worst paths did not stop on the cut sta.tsv (exit $$status), log $(WORST_CASE_DIR)/case.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Placed timing by class
# ----------------------------------------------------------------------------

# The class table of every grade's placed timing (PLACED_DB, see
# tools/layout.mk), each grade headed by its core_clk period. OUT must be
# named, since its default is the worst-path record.
PLACED_TSVS      := $(foreach grade,$(GRADES),$(PLACED_DIR)/$(grade).tsv)
PLACED_CASE_DIR  := $(BUILD)/placed_classes_case
grade_period      = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/$(1)_func.sdc)

.PHONY: placed-classes placed-classes-case

placed-classes: $(PLACED_TSVS)
	@test "$(origin OUT)" != file || { echo "placed-classes: name the table with OUT=PATH"; exit 1; }
	$(PYTHON) scripts/placed_classes.py \
	  $(foreach grade,$(GRADES),--grade "$(call grade_period,$(grade)) ps" $(PLACED_DIR)/$(grade).tsv) --out $(OUT)

# Two bad copies of the 1.2 GHz grade's lines, one cut short and one with a
# slack that is no number. The script must refuse each with its own message
# and write no table.
placed-classes-case: $(PLACED_DIR)/$(FLOW_GRADE).tsv
	@rm -rf $(PLACED_CASE_DIR) && mkdir -p $(PLACED_CASE_DIR)
	@head -n 20000 $< > $(PLACED_CASE_DIR)/cut.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "setup" { $$2 = "n/a"; done = 1 } 1' $< > $(PLACED_CASE_DIR)/malformed.tsv
	@failed=0; \
	for case in "cut:no end line, the file is cut short" "malformed:slack 'n/a' is no number"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(PYTHON) scripts/placed_classes.py --grade "$(call grade_period,$(FLOW_GRADE)) ps" $(PLACED_CASE_DIR)/$$name.tsv \
	    --out $(PLACED_CASE_DIR)/$$name.rst > $(PLACED_CASE_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $(PLACED_CASE_DIR)/$$name.log && [ ! -e $(PLACED_CASE_DIR)/$$name.rst ]; then \
	    echo "pass  placed classes refused the $$name copy: $$(tail -1 $(PLACED_CASE_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL  placed classes did not refuse the $$name copy (exit $$status), log $(PLACED_CASE_DIR)/$$name.log"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Power estimate against a sign-off run
# ----------------------------------------------------------------------------

# The estimate of a stage (power-estimate, see tools/power.mk) is compared
# with the power check of a sign-off run of the same layout, group by group
# and cell by cell. POWER_SIGNOFF_<grade> names each grade's run folder. The
# estimate read 0.5 to 3.1 % high by group on the layouts of runs 34 and 37,
# so a group 4 % off points at a fault of the estimate.
POWER_SIGNOFF_$(DESIGN)      ?= $(SIGNOFF_OUT)
POWER_SIGNOFF_$(DESIGN)_1200 ?= $(SIGNOFF_1200_OUT)
POWER_TOLERANCE              ?= 4
POWER_CASE_DIR               := $(BUILD)/power/case

.PHONY: power-compare power-compare-case

power-compare:
	@failed=0; for grade in $(GRADES); do \
	  case $$grade in $(DESIGN)) signoff_dir=$(POWER_SIGNOFF_$(DESIGN)) ;; *) signoff_dir=$(POWER_SIGNOFF_$(DESIGN)_1200) ;; esac; \
	  $(PYTHON) scripts/power_estimate.py compare --estimate $(POWER_DIR)/$$grade --limits signoff/$$grade.limits.toml \
	    --signoff $$signoff_dir --tolerance $(POWER_TOLERANCE) || failed=1; \
	done; [ $$failed -eq 0 ]

# The case is a copy of the 1.2 GHz grade's sign-off power with the clock
# network's figure edited. The comparison must fail on that group.
power-compare-case:
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR)/signoff/power
	@cp tests/cases/power_report_clock_edited.json $(POWER_CASE_DIR)/signoff/report.json
	@ln -s $(abspath $(POWER_SIGNOFF_$(DESIGN)_1200))/power/instances.tsv $(POWER_CASE_DIR)/signoff/power/instances.tsv
	@$(PYTHON) scripts/power_estimate.py compare --estimate $(POWER_DIR)/$(FLOW_GRADE) \
	  --limits signoff/$(FLOW_GRADE).limits.toml --signoff $(POWER_CASE_DIR)/signoff --tolerance $(POWER_TOLERANCE) \
	  > $(POWER_CASE_DIR)/case.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  power estimate off sign-off by more than .*clock network" $(POWER_CASE_DIR)/case.log; then \
	  echo "pass  power comparison failed as it must: $$(tail -1 $(POWER_CASE_DIR)/case.log)"; \
	else \
	  echo "FAIL  power comparison did not fail on the edited clock figure (exit $$status), log $(POWER_CASE_DIR)/case.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Margins of the power recovery
# ----------------------------------------------------------------------------

# The recovery stage must keep setup and hold at their floors in
# flow/settings.tcl, the SLVT share within its limit and the route clean.
RECOVER_SUMMARY  ?= $(LAYOUT_DIR)/reports/11_recover_summary.rpt
RECOVER_CASE     := tests/cases/recover_summary_hold_short.rpt

.PHONY: recover-check recover-check-case

recover-check:
	$(PYTHON) scripts/check_recovery.py --before $(LAYOUT_DIR)/reports/11_drt_summary.rpt \
	  --after $(RECOVER_SUMMARY) --counts $(LAYOUT_DIR)/reports/11_recover_counts.rpt --settings flow/settings.tcl

# The case is a stage summary whose hold at fast lies under the floor. The
# check must fail on it.
recover-check-case:
	@$(MAKE) --no-print-directory recover-check RECOVER_SUMMARY=$(RECOVER_CASE) > $(LAYOUT_DIR)/recover_case.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  recovery: hold .* under" $(LAYOUT_DIR)/recover_case.log; then \
	  echo "pass  recovery check failed as it must: $$(grep "^FAIL" $(LAYOUT_DIR)/recover_case.log)"; \
	else \
	  echo "FAIL  recovery check did not fail on $(RECOVER_CASE) (exit $$status), log $(LAYOUT_DIR)/recover_case.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hold buffers by kind of path
# ----------------------------------------------------------------------------

# Each stage counts the hold buffers that are new to it. A buffer whose path
# cannot be told fails the count.
HOLD_STAGES      ?= 9_cts 10_grt
HOLD_CASE        := tests/cases/hold_buffers_unplaced.def
HOLD_CASE_LOG    := $(BUILD)/hold_buffers_case.log

.PHONY: hold-buffers hold-buffers-case

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py $(foreach stage,$(HOLD_STAGES),--def $(BUILD)/layout/$(stage).def) \
	  --platform $(PLATFORM_DIR)

# The case has one hold buffer on a shift path and one that drives nothing.
# The count must fail on the second, with exit 1.
hold-buffers-case:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/hold_buffers.py --def $(HOLD_CASE) --platform $(PLATFORM_DIR) > $(HOLD_CASE_LOG) 2>&1; \
	status=$$?; cat $(HOLD_CASE_LOG); \
	if [ $$status -eq 1 ] && grep -q "^FAIL  hold buffers: hold2 feeds no endpoint" $(HOLD_CASE_LOG); then \
	  echo "pass  hold buffer count failed on the buffer that drives nothing, as it must"; \
	else \
	  echo "FAIL  hold buffer count did not fail on the case (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# The SRAM read nets and the nets of 60 um or more of a routed stage, with
# their wire on each layer and their setup slack (net-slacks in
# tools/layout.mk, with NETS_STAGE, NETS_DIR and NETS_OUT). The read pins and
# the layer range are those of the layout settings, and no read net may pass
# LONG_NETS_MAX_LOW um below the range.
LONG_NETS_MAX_LOW ?= 20
SRAM_LEF          := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
LONG_NETS_CASE    := tests/cases/long_nets
LONG_NETS_LOG     := $(BUILD)/long_nets_cases.log

.PHONY: long-nets long-nets-cases

long-nets: net-slacks
	$(PYTHON) scripts/long_nets.py --def $(NETS_DIR)/$(NETS_STAGE).def \
	  --slacks $(NETS_OUT)/$(NETS_STAGE)_net_slacks.tsv --macro-lef $(SRAM_LEF) --settings flow/settings.tcl \
	  --max-low $(LONG_NETS_MAX_LOW) --out $(NETS_OUT)/$(NETS_STAGE)_long_nets.tsv

# The good case passes. The others must fail with exit 1 on a line that the
# reader does not know, a read pin on no net, a net of the class without its
# slack and a read net laid 35 um on M2 and M3.
long-nets-cases:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/long_nets.py --def $(LONG_NETS_CASE)_good.def --slacks $(LONG_NETS_CASE)_slacks.tsv \
	  --macro-lef $(LONG_NETS_CASE)_sram.lef --max-low 20 > $(LONG_NETS_LOG) 2>&1 \
	  || { cat $(LONG_NETS_LOG); echo "FAIL  long net report refused the good case"; exit 1; }
	@echo "pass  long net report read the good case"
	@for case in "unparsed:slacks:cannot read '150072'" "missing:slacks:missing net: 1 read pins are on no net" \
	             "good:slacks_short:missing net: _0003_ of the class has no slack" \
	             "low:slacks:1 of 2 read nets have more than 20.0 um below M4"; do \
	  def=$${case%%:*}; rest=$${case#*:}; slacks=$${rest%%:*}; message=$${rest#*:}; \
	  $(PYTHON) scripts/long_nets.py --def $(LONG_NETS_CASE)_$$def.def --slacks $(LONG_NETS_CASE)_$$slacks.tsv \
	    --macro-lef $(LONG_NETS_CASE)_sram.lef --max-low 20 > $(LONG_NETS_LOG) 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  long nets: .*$$message" $(LONG_NETS_LOG); then \
	    echo "pass  long net report failed $$def with $$slacks, as it must: $$(grep '^FAIL' $(LONG_NETS_LOG))"; \
	  else \
	    cat $(LONG_NETS_LOG); echo "FAIL  long net report did not fail $$def with $$slacks (exit $$status)"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The IR analysis feeds each rail where the top's M8 straps cross the M7
# straps. The committed list is written from the power grid stage, and
# power-sources-check fails when the grid has moved away from it.
POWER_SOURCES    := signoff/$(DESIGN).power.toml

.PHONY: power-sources power-sources-check

power-sources: $(BUILD)/layout/4_pdn.odb
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/layout/4_pdn.def --out $(POWER_SOURCES)

power-sources-check: $(BUILD)/layout/4_pdn.odb
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/layout/4_pdn.def --out $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "$(POWER_SOURCES) is out of date: run make power-sources"; exit 1; }
	@echo "$(POWER_SOURCES) matches the power grid"

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# One layout serves two grades: the specification's (rs_encoder, 937.5 ps) and
# the 1.2 GHz grade (rs_encoder_1200, 833.3 ps). Each grade's func and shift
# SDC is written from its locked limits by scripts/grade_sdc.py, and
# sdc-grades-check fails when a committed SDC differs from what the limits
# give. Synthesis and layout close against the 1.2 GHz grade.
GRADE_SDC_DIR    ?= constraints
GRADE_WORK       := $(BUILD)/grade_sdc
GRADE_CASE_DIR   := $(BUILD)/grade_sdc_case

.PHONY: sdc-grades sdc-grades-check sdc-grades-check-case

# $(call grade_sdcs,OUTDIR) writes every grade's SDCs into OUTDIR
define grade_sdcs
	@mkdir -p $(1)
	@for grade in $(GRADES); do for mode in $(GRADE_MODES); do \
	  $(PYTHON) scripts/grade_sdc.py --limits signoff/$$grade.limits.toml --template constraints/$$mode.sdc.in \
	    --mode $$mode --out $(1)/$${grade}_$$mode.sdc || exit 1; \
	done; done
endef

sdc-grades:
	$(call grade_sdcs,constraints)

sdc-grades-check:
	$(call grade_sdcs,$(GRADE_WORK))
	@failed=0; for grade in $(GRADES); do for mode in $(GRADE_MODES); do \
	  if cmp -s $(GRADE_WORK)/$${grade}_$$mode.sdc $(GRADE_SDC_DIR)/$${grade}_$$mode.sdc; then \
	    echo "pass  $(GRADE_SDC_DIR)/$${grade}_$$mode.sdc matches signoff/$$grade.limits.toml"; \
	  else \
	    echo "FAIL  $(GRADE_SDC_DIR)/$${grade}_$$mode.sdc differs from what signoff/$$grade.limits.toml gives:"; \
	    diff $(GRADE_WORK)/$${grade}_$$mode.sdc $(GRADE_SDC_DIR)/$${grade}_$$mode.sdc | head -6; failed=1; \
	  fi; \
	done; done; [ $$failed -eq 0 ]

# The case is a copy of the SDCs with the 1.2 GHz grade's period edited. The
# check must fail on it, and name that file.
sdc-grades-check-case:
	@rm -rf $(GRADE_CASE_DIR) && mkdir -p $(GRADE_CASE_DIR)
	@cp constraints/*.sdc $(GRADE_CASE_DIR)/
	@sed -i 's/-period 833.3 /-period 900 /' $(GRADE_CASE_DIR)/$(DESIGN)_1200_func.sdc
	@if $(MAKE) --no-print-directory sdc-grades-check GRADE_SDC_DIR=$(GRADE_CASE_DIR) > $(GRADE_CASE_DIR)/case.log 2>&1; then \
	  echo "FAIL  sdc-grades-check passed an edited period"; exit 1; \
	elif grep -q "^FAIL  $(GRADE_CASE_DIR)/$(DESIGN)_1200_func.sdc differs" $(GRADE_CASE_DIR)/case.log; then \
	  echo "pass  sdc-grades-check failed as it must on the edited period"; \
	else \
	  echo "FAIL  sdc-grades-check failed for another reason, log $(GRADE_CASE_DIR)/case.log"; exit 1; \
	fi

# The port budget table of the integration notes is written from the same
# limits, and integration-budgets-check fails when the committed table
# differs from what they give.
INTEGRATION_BUDGETS ?= doc/integration_budgets.rst
BUDGET_GRADES       := $(foreach grade,$(GRADES),--grade $(grade) signoff/$(grade).limits.toml)

.PHONY: integration-budgets integration-budgets-check integration-budgets-check-case

integration-budgets:
	$(PYTHON) scripts/integration_tables.py budgets $(BUDGET_GRADES) --output $(INTEGRATION_BUDGETS)

integration-budgets-check:
	@mkdir -p $(GRADE_WORK)
	@$(PYTHON) scripts/integration_tables.py budgets $(BUDGET_GRADES) \
	  --output $(GRADE_WORK)/integration_budgets.rst > /dev/null
	@cmp -s $(GRADE_WORK)/integration_budgets.rst $(INTEGRATION_BUDGETS) \
	  && echo "pass  $(INTEGRATION_BUDGETS) matches the grades' limits" \
	  || { echo "FAIL  $(INTEGRATION_BUDGETS) is out of date: run make integration-budgets"; \
	       diff $(GRADE_WORK)/integration_budgets.rst $(INTEGRATION_BUDGETS) | head -6; exit 1; }

# The case is a copy of the table with the 1.2 GHz grade's ingress budget
# edited. The check must fail on it.
integration-budgets-check-case:
	@rm -rf $(GRADE_CASE_DIR)/budgets && mkdir -p $(GRADE_CASE_DIR)/budgets
	@sed 's/333.32 ps/375 ps   /' $(INTEGRATION_BUDGETS) > $(GRADE_CASE_DIR)/budgets/integration_budgets.rst
	@if cmp -s $(GRADE_CASE_DIR)/budgets/integration_budgets.rst $(INTEGRATION_BUDGETS); then \
	  echo "FAIL  the case left the table as it was"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory integration-budgets-check \
	     INTEGRATION_BUDGETS=$(GRADE_CASE_DIR)/budgets/integration_budgets.rst > $(GRADE_CASE_DIR)/budgets/case.log 2>&1; then \
	  echo "FAIL  integration-budgets-check passed an edited budget"; exit 1; \
	elif grep -q "^FAIL  $(GRADE_CASE_DIR)/budgets/integration_budgets.rst is out of date" $(GRADE_CASE_DIR)/budgets/case.log; then \
	  echo "pass  integration-budgets-check failed as it must on the edited budget"; \
	else \
	  echo "FAIL  integration-budgets-check failed for another reason, log $(GRADE_CASE_DIR)/budgets/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ECOs of earlier releases
# ----------------------------------------------------------------------------

# Release 2.3 is a new layout with the function of release 2.2.1 in rtl/.
# The metal-only ECO that made release 2.2.1 on release 2.2's routed
# database (tools/eco.mk, flow/eco_*.tcl, eco/ and the ECO configurations
# in signoff/) runs from its own commit, as the README says, and is no part
# of this build.

# ----------------------------------------------------------------------------
# Bench checks on bad inputs
# ----------------------------------------------------------------------------

# Each case is a patch in tests/cases applied to a copy of rtl/. The named
# run must fail, and its log must show the check's own message.
CHECK_CASE_DIR   := $(BUILD)/check_cases

.PHONY: bench-check-cases

bench-check-cases:
	@failed=0; \
	run_case() { \
	  name=$$1; case_patch=$$2; sources=$$3; expected=$$4; shift 4; \
	  dir=$(CHECK_CASE_DIR)/$$name; rm -rf $$dir && mkdir -p $$dir && cp -r $$sources $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$case_patch; then echo "FAIL  $$name: $$case_patch does not apply"; failed=$$((failed + 1)); return; fi; \
	  $(MAKE) --no-print-directory "$$@" BUILD=$$dir RTL_FILES="$$(ls $$dir/rtl/*.sv | tr '\n' ' ')" \
	    > $$dir/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -rqE "$$expected" $$dir/sim; then \
	    echo "pass  $$name failed as it must: $$(grep -rhE "$$expected" $$dir/sim | head -1)"; \
	  else \
	    echo "FAIL  $$name did not fail on its check (exit $$status), log $$dir/case.log"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	run_case stall_gate_open tests/cases/stall_gate_open.patch rtl \
	  "clock gate of counter 4 passed an edge with no event and no clear" sim-extra EXTRA_RUNS=gating:5; \
	run_case product_gate_test_pin tests/cases/product_gate_test_pin.patch rtl \
	  "test enable of .*u_product_gate.* is 1 with scan_en 0" sim-extra EXTRA_RUNS=gating:5; \
	run_case context_gate_no_reset tests/cases/context_gate_no_reset.patch rtl \
	  "clock gate .*u_gate.* passed no edge in reset" sim-extra EXTRA_RUNS=gating:5; \
	run_case skew_reset_clears tests/cases/skew_reset_clears.patch rtl \
	  "core reset: read of SKEW word [0-9]+ at the first edge out of reset" sim SIM_TESTS=skew_readback; \
	run_case counter_gate_all_pending tests/cases/counter_gate_all_pending.patch rtl \
	  "clock gate of counter [0-9] passed an edge with no event and no clear" sim-extra \
	  EXTRA_RUNS=counter_gates:6; \
	echo "bench-check-cases: $$((5 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The final layout is built first, then the sign-off command runs on it in
# full with each grade's configuration, then the own checks at each grade's
# period. SIGNOFF OPEN leaves only misses on the pending list, so it does not
# fail this target.
SIGNOFF          ?= signoff
SIGNOFF_OUT      ?= build/signoff/full
SIGNOFF_1200_OUT ?= build/signoff/full_1200
SIGNOFF_TIME_S   ?= 14400

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS     ?=

# $(call signoff_run,CONFIGURATION,OUT) runs the command in full and prints
# its verdict. Only a pass or an open verdict succeeds.
define signoff_run
	@mkdir -p $(dir $(2))
	@timeout $(SIGNOFF_TIME_S) $(SIGNOFF) run $(1) -j 4 --out $(2) $(SIGNOFF_ARGS) > $(2).log 2>&1; status=$$?; \
	verdict=$$(tail -1 $(2).log); \
	if [ $$status -eq 124 ]; then verdict="timed out after $(SIGNOFF_TIME_S) s"; fi; \
	echo "sign-off command, $(1): $$verdict (exit $$status), log $(2).log"; \
	case "$$status $$verdict" in "0 SIGNOFF PASS"*|"0 SIGNOFF OPEN"*) ;; *) exit 1 ;; esac
endef

.PHONY: signoff signoff-base signoff-run own-checks-grades

# The two configurations run side by side, each on four threads (about 22
# GB together in run 32), and the own checks follow at both periods.
signoff: final
	@ok=1; \
	$(MAKE) --no-print-directory signoff-base || ok=0; \
	$(MAKE) --no-print-directory own-checks-grades || ok=0; \
	[ $$ok -eq 1 ]

signoff-base:
	@ok=1; \
	$(MAKE) --no-print-directory signoff-run CONFIGURATION=signoff/$(DESIGN).toml OUT=$(SIGNOFF_OUT) & first=$$!; \
	$(MAKE) --no-print-directory signoff-run CONFIGURATION=signoff/$(DESIGN)_1200.toml OUT=$(SIGNOFF_1200_OUT) & second=$$!; \
	wait $$first || ok=0; \
	wait $$second || ok=0; \
	[ $$ok -eq 1 ]

signoff-run:
	$(call signoff_run,$(CONFIGURATION),$(OUT))

# The own checks at each grade's period: the clock-tree bound is 10% of the
# period that the grade's design file gives.
own-checks-grades:
	@ok=1; \
	echo "own checks at 937.5 ps (design.json)"; \
	$(MAKE) --no-print-directory own-checks DESIGN_FILE=design.json CHECKS_DIR=build/checks || ok=0; \
	echo "own checks at 833.3 ps (design_1200.json)"; \
	$(MAKE) --no-print-directory own-checks DESIGN_FILE=design_1200.json CHECKS_DIR=build/checks_1200 || ok=0; \
	[ $$ok -eq 1 ]

# ----------------------------------------------------------------------------
# Power over the stripes
# ----------------------------------------------------------------------------

# Each grade has a configuration that adds the stripe window of its workload
# run to [power]. stripe-configs-check fails when a committed one differs
# from what the run gives, and power-stripes runs its power and ir checks on
# the final layout.
STRIPE_CONFIGS   := $(foreach grade,$(GRADES),signoff/$(grade)_stripes.toml)
STRIPES_WORK     := $(BUILD)/stripes/configs

.PHONY: stripe-configs stripe-configs-check power-stripes

# $(call stripe_configs,OUTDIR) writes every grade's configuration into OUTDIR
define stripe_configs
	@mkdir -p $(1)
	@for grade in $(GRADES); do \
	  $(PYTHON) scripts/stripe_window.py --log $(BUILD)/stripes/$$grade.log \
	    --base signoff/$$grade.toml --out $(1)/$${grade}_stripes.toml || exit 1; \
	done
endef

stripe-configs: $(foreach grade,$(GRADES),$(BUILD)/stripes/$(grade).log)
	$(call stripe_configs,signoff)

stripe-configs-check: $(foreach grade,$(GRADES),$(BUILD)/stripes/$(grade).log)
	$(call stripe_configs,$(STRIPES_WORK))
	@failed=0; for grade in $(GRADES); do \
	  if cmp -s $(STRIPES_WORK)/$${grade}_stripes.toml signoff/$${grade}_stripes.toml; then \
	    echo "pass  signoff/$${grade}_stripes.toml matches the workload run"; \
	  else \
	    echo "FAIL  signoff/$${grade}_stripes.toml differs from what the workload run gives"; failed=1; \
	  fi; \
	done; [ $$failed -eq 0 ]

# Both grades run side by side. A run passes when both checks passed; its
# verdict is partial, since the other checks are left out.
STRIPES_OUT      ?= build/signoff/stripes

power-stripes: final
	@mkdir -p $(STRIPES_OUT)
	@for grade in $(GRADES); do \
	  timeout $(SIGNOFF_TIME_S) $(SIGNOFF) run signoff/$${grade}_stripes.toml --only power,ir -j 4 \
	    --out $(STRIPES_OUT)/$$grade > $(STRIPES_OUT)/$$grade.log 2>&1 & \
	done; wait; \
	ok=1; for grade in $(GRADES); do \
	  log=$(STRIPES_OUT)/$$grade.log; \
	  echo "stripes, $$grade: $$(grep -h '^figures:' $$log), $$(tail -1 $$log | cut -c1-60)"; \
	  grep -q "^PASS  power" $$log && grep -q "^PASS  ir" $$log || { grep -E "^(FAIL|ERROR)" $$log; ok=0; }; \
	done; [ $$ok -eq 1 ]

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# The sign-off's power of each instance summed by unit and cell class at each
# grade, for the whole workload run and, split by energy, for the stripes and
# the rest of the run. It reads the runs of make signoff and make
# power-stripes, and stops on a row that it can't place.
BREAKDOWN_DIR    := $(BUILD)/power_breakdown
POWER_LEFS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@for grade in $(GRADES); do \
	  case $$grade in $(DESIGN)) whole=$(SIGNOFF_OUT) ;; *) whole=$(SIGNOFF_1200_OUT) ;; esac; \
	  echo "== $$grade"; \
	  $(PYTHON) scripts/power_breakdown.py --instances $$whole/power/instances.tsv \
	    --netlist $(LAYOUT_DIR)/final.v --lef $(POWER_LEFS) --report $$whole/report.json \
	    --stripes $(STRIPES_OUT)/$$grade/power/instances.tsv \
	    --stripes-config signoff/$${grade}_stripes.toml \
	    --out $(BREAKDOWN_DIR)/breakdown_$$grade.tsv > $(BREAKDOWN_DIR)/breakdown_$$grade.txt || exit 1; \
	  cat $(BREAKDOWN_DIR)/breakdown_$$grade.txt; \
	done

# A small netlist with one table that places and one with a cell that the
# netlist lacks, which must stop the script.
power-breakdown-cases:
	@mkdir -p $(BREAKDOWN_DIR)
	$(PYTHON) scripts/power_breakdown.py --instances tests/cases/power_breakdown_good.tsv \
	  --netlist tests/cases/power_breakdown_case.v --lef $(POWER_LEFS) --out $(BREAKDOWN_DIR)/case_good.tsv
	@cmp tests/cases/power_breakdown_good.expected $(BREAKDOWN_DIR)/case_good.tsv \
	  && echo "pass  the good case gives the expected sums"
	@if $(PYTHON) scripts/power_breakdown.py --instances tests/cases/power_breakdown_unplaced.tsv \
	    --netlist tests/cases/power_breakdown_case.v --lef $(POWER_LEFS) --out $(BREAKDOWN_DIR)/case_unplaced.tsv; then \
	  echo "FAIL  a cell missing from the netlist was not refused"; exit 1; \
	else echo "pass  a cell missing from the netlist was refused"; fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of the final database into $(BUILD)/views
.PHONY: views

views: $(LAYOUT_DIR)/12_final.odb
	$(MAKE) --no-print-directory database-views
