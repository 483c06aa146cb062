# ============================================================================
# layout.mk
# Layout recipes from the netlist to the final GDS
# ============================================================================

LAYPNR          ?= laypnr
OPENROAD        ?= openroad

LAYOUT_DIR      := $(BUILD)/layout
LAYOUT_NETLIST  ?= $(SYNTH_NETLIST)
LAYOUT_SDC      ?= $(SDC_FUNC)
LAYOUT_COMMON   := flow/settings.tcl flow/load.tcl flow/scan_chains.tcl
LAYOUT_STAGES   := 1_floorplan 2_macros 3_pins 4_pdn 5_scan 6_slices 7_place 8_resize

# OUTLINE_SOURCE=netlist sizes the outline from the netlist and =plan from the
# plan's estimate, in place of the fixed cell area of the settings.
OUTLINE_SOURCE  ?= fixed

LAYOUT_ENV      := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) \
                   REPORTS_DIR=$(LAYOUT_DIR)/reports SDC_FILE=$(LAYOUT_SDC) \
                   SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) OUTLINE_SOURCE=$(OUTLINE_SOURCE)

# A stage is redone when the content of its inputs changes, or the stamp of
# the stage before it, which holds that stage's inputs in turn.
LAYOUT_VERSIONS := $(LAYPNR) -version; echo "$(LAYOUT_ENV)"

# $(call layout_stage,SCRIPT,STAGE) runs one stage script, which saves
# STAGE.odb for the next stage and STAGE.def for the other tools.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	THREADS=$(THREADS) $(LAYOUT_ENV) $(LAYPNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: layout layout-check layout-check-cases layout-setup-case layout-image layout-early-def \
        $(addprefix layout-,$(LAYOUT_STAGES))

layout: $(LAYOUT_DIR)/8_resize.odb $(LAYOUT_DIR)/8_resize.png \
        $(LAYOUT_DIR)/$(DESIGN).early.def layout-check

$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(stage): $(LAYOUT_DIR)/$(stage).odb))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The netlist is a prerequisite, so that a clean checkout synthesizes first.
$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$@,$(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/floorplan.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call layout_stage,floorplan,1_floorplan)
	@sed -n '/^outline derivation/,/utilization of free area/p' $(LAYOUT_DIR)/logs/1_floorplan.log

$(LAYOUT_DIR)/2_macros.sha256: $(LAYOUT_DIR)/1_floorplan.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/1_floorplan.sha256 flow/macros.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/2_macros.sha256 | $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,macros,2_macros)
	@grep -E "^(upper|lower) row|^bank " $(LAYOUT_DIR)/logs/2_macros.log

$(LAYOUT_DIR)/3_pins.sha256: $(LAYOUT_DIR)/2_macros.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/2_macros.sha256 flow/pins.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/3_pins.sha256 | $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,pins,3_pins)
	@grep -E "edge:" $(LAYOUT_DIR)/logs/3_pins.log

$(LAYOUT_DIR)/4_pdn.sha256: $(LAYOUT_DIR)/3_pins.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/3_pins.sha256 flow/pdn.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/4_pdn.sha256 | $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,pdn,4_pdn)

$(LAYOUT_DIR)/5_scan.sha256: $(LAYOUT_DIR)/4_pdn.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/4_pdn.sha256 flow/scan.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/5_scan.odb: $(LAYOUT_DIR)/5_scan.sha256 | $(LAYOUT_DIR)/4_pdn.odb
	$(call layout_stage,scan,5_scan)
	@grep -E "^scan swap|^chain |^flops fed" $(LAYOUT_DIR)/logs/5_scan.log

$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_scan.odb

$(LAYOUT_DIR)/6_slices.sha256: $(LAYOUT_DIR)/5_scan.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/5_scan.sha256 flow/slices.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/6_slices.odb: $(LAYOUT_DIR)/6_slices.sha256 | $(LAYOUT_DIR)/5_scan.odb
	$(call layout_stage,slices,6_slices)
	@grep -E "^slice registers|^datapath band" $(LAYOUT_DIR)/logs/6_slices.log

$(LAYOUT_DIR)/7_place.sha256: $(LAYOUT_DIR)/6_slices.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/6_slices.sha256 flow/place.tcl flow/spares.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/7_place.odb: $(LAYOUT_DIR)/7_place.sha256 | $(LAYOUT_DIR)/6_slices.odb
	$(call layout_stage,place,7_place)
	@grep -E "^(core area|free area|cell area|spare |utilization)|^(wns|tns) " $(LAYOUT_DIR)/logs/7_place.log

$(LAYOUT_DIR)/8_resize.sha256: $(LAYOUT_DIR)/7_place.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/7_place.sha256 flow/resize.tcl flow/spare_checks.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/8_resize.odb: $(LAYOUT_DIR)/8_resize.sha256 | $(LAYOUT_DIR)/7_place.odb
	$(call layout_stage,resize,8_resize)
	@grep -E "^Design area|^(wns|tns) |^spare cells fixed|^setup check" $(LAYOUT_DIR)/logs/8_resize.log | tail -5

# ----------------------------------------------------------------------------
# Picture, early check input and floorplan check
# ----------------------------------------------------------------------------

# The router's database is not readable by the viewer, so it draws the DEF.
$(LAYOUT_DIR)/8_resize.png: $(LAYOUT_DIR)/8_resize.odb flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LAYOUT_DIR)/8_resize.def IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(LAYOUT_DIR)/logs/8_resize_image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/8_resize_image.log; exit 1; }
	@test -s $@

layout-image: $(LAYOUT_DIR)/8_resize.png

$(LAYOUT_DIR)/$(DESIGN).early.def: $(LAYOUT_DIR)/8_resize.odb flow/early_def.tcl
	$(LAYOUT_ENV) EARLY_DEF=$@ $(LAYPNR) -exit flow/early_def.tcl \
	  > $(LAYOUT_DIR)/logs/early_def.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/early_def.log; exit 1; }

layout-early-def: $(LAYOUT_DIR)/$(DESIGN).early.def

layout-check: $(LAYOUT_DIR)/8_resize.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/8_resize.def \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --spares $(LAYOUT_DIR)/spares.txt

# The first case is a deliberately broken floorplan. The check must fail on
# its targets (exit 1), not on its own error. The second holds a listed
# spare flop and a stray one, tied low alike, and the check must name the
# stray flop alone as on no clock port and on no chain.
BROKEN_CASE := tests/cases/floorplan_broken
SPARES_CASE := tests/cases/floorplan_spares

layout-check-cases:
	@mkdir -p $(LAYOUT_DIR)
	@$(PYTHON) scripts/check_floorplan.py --def $(BROKEN_CASE).def --floorplan-def $(BROKEN_CASE).def \
	  --chains $(BROKEN_CASE)_chains.txt --settings $(BROKEN_CASE)_settings.tcl --platform $(PLATFORM_DIR) \
	  > $(LAYOUT_DIR)/check_cases.log 2>&1; status=$$?; cat $(LAYOUT_DIR)/check_cases.log; \
	  if [ $$status -eq 1 ] && grep -q "of the targets failed" $(LAYOUT_DIR)/check_cases.log; then \
	    echo "check_floorplan failed the broken floorplan, as it must"; \
	  else \
	    echo "check_floorplan did not fail the broken floorplan on its targets (exit $$status)"; exit 1; \
	  fi
	@$(PYTHON) scripts/check_floorplan.py --def $(SPARES_CASE).def --floorplan-def $(SPARES_CASE).def \
	  --chains $(BROKEN_CASE)_chains.txt --settings $(BROKEN_CASE)_settings.tcl --platform $(PLATFORM_DIR) \
	  --spares $(SPARES_CASE).txt > $(LAYOUT_DIR)/check_spares_case.log 2>&1; status=$$?; \
	  grep -E "chains|stray|spare" $(LAYOUT_DIR)/check_spares_case.log; \
	  if [ $$status -eq 1 ] && grep -q "^      stray_flop_q is on no clock port" $(LAYOUT_DIR)/check_spares_case.log \
	     && grep -q "^      stray_flop_q is on no chain" $(LAYOUT_DIR)/check_spares_case.log \
	     && ! grep -q "^      .*spare_c00_flop_0" $(LAYOUT_DIR)/check_spares_case.log; then \
	    echo "check_floorplan failed the stray flop and took the listed spare, as it must"; \
	  else \
	    echo "check_floorplan did not fail the stray flop alone (exit $$status)"; exit 1; \
	  fi

# The timing setup check of the resize stage, on its saved database with a
# stray flop added, tied low like a spare but not listed. It must stop.
SETUP_CASE_LOG  := $(LAYOUT_DIR)/setup_spares_case.log

layout-setup-case: $(LAYOUT_DIR)/8_resize.odb
	@CASE_STAGE=8_resize CASE_EDIT=tests/cases/spares_stray_flop.tcl THREADS=$(THREADS) $(LAYOUT_ENV) \
	  REPORTS_DIR=$(LAYOUT_DIR)/case_reports $(LAYPNR) -exit flow/setup_case.tcl > $(SETUP_CASE_LOG) 2>&1; \
	status=$$?; grep "^setup check" $(SETUP_CASE_LOG); \
	if [ $$status -ne 0 ] && grep -q "^setup check: unclocked register pin stray_flop_q/CLK is no listed spare" \
	     $(SETUP_CASE_LOG); then \
	  echo "the setup check stopped on the stray flop, as it must"; \
	else \
	  echo "the setup check did not stop on the stray flop (exit $$status), log $(SETUP_CASE_LOG)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Placed timing at each grade
# ----------------------------------------------------------------------------

# Every endpoint's worst path on a placed database, against one grade's func
# SDC. PLACED_DB can name another layout's database, for example a trial's.
PLACED_DB       ?= $(LAYOUT_DIR)/8_resize.odb
PLACED_DIR      ?= $(BUILD)/placed_timing
TIMING_CLOCKS   ?= ideal

.PRECIOUS: $(PLACED_DIR)/%.sha256 $(PLACED_DIR)/%.tsv

$(PLACED_DIR)/%.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$@,$(PLACED_DB) constraints/$*_func.sdc flow/placed_timing.tcl flow/settings.tcl,echo "clocks $(TIMING_CLOCKS)";\
	  $(LAYPNR) -version; echo "$(PLATFORM_DIR)")

$(PLACED_DIR)/%.tsv: $(PLACED_DIR)/%.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PLACED_DB=$(PLACED_DB) PLACED_SDC=constraints/$*_func.sdc \
	  TIMING_CLOCKS=$(TIMING_CLOCKS) \
	  TIMING_FILE=$@ $(LAYPNR) -exit flow/placed_timing.tcl > $(PLACED_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PLACED_DIR)/$*.log; exit 1; }
	@grep -E "^endpoints|^slow setup wns" $(PLACED_DIR)/$*.log

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages
# ----------------------------------------------------------------------------

# From the clock tree on, every stage times the shift mode too. The routing
# stages keep long nets to a layer range by laypnr's own command, which the
# hook gives them.
LAYOUT_ENV      += SHIFT_SDC_FILE=$(SDC_SHIFT) NET_LAYER_HOOK=tools/net_layers.tcl
ROUTE_COMMON    := flow/long_nets.tcl tools/net_layers.tcl
ROUTE_STAGES    := 9_cts 10_grt 11_drt 11_recover 12_final

.PHONY: route final $(addprefix layout-,$(ROUTE_STAGES))

$(foreach stage,$(ROUTE_STAGES),$(eval layout-$(stage): $(LAYOUT_DIR)/$(stage).odb))

# Options of the layout tool's own tree builder, which the clock tree stage
# passes on. Gates whose registers lie far apart are copied next to them.
CLOCK_TREE_OPTIONS := -clone_clock_gates

$(LAYOUT_DIR)/9_cts.sha256: $(LAYOUT_DIR)/8_resize.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/8_resize.sha256 $(SDC_SHIFT) flow/cts.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS); echo "$(CLOCK_TREE_OPTIONS)")

$(LAYOUT_DIR)/9_cts.odb: private LAYOUT_ENV += CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)"
$(LAYOUT_DIR)/9_cts.odb: $(LAYOUT_DIR)/9_cts.sha256 | $(LAYOUT_DIR)/8_resize.odb
	$(call layout_stage,cts,9_cts)
	@grep -E "^scan enable tree:|^scan hops|^fixed cells|^(slow|fast|shift_slow|shift_fast) +setup" \
	  $(LAYOUT_DIR)/logs/9_cts.log

$(LAYOUT_DIR)/9_cts_scan_chains.txt: $(LAYOUT_DIR)/9_cts.odb

$(LAYOUT_DIR)/10_grt.sha256: $(LAYOUT_DIR)/9_cts.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/9_cts.sha256 flow/grt.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/10_grt.odb: $(LAYOUT_DIR)/10_grt.sha256 | $(LAYOUT_DIR)/9_cts.odb
	$(call layout_stage,grt,10_grt)
	@grep -E "^global route:|^antenna violations|^fixed cells|^(slow|fast|shift_slow|shift_fast) +setup" \
	  $(LAYOUT_DIR)/logs/10_grt.log

$(LAYOUT_DIR)/11_drt.sha256: $(LAYOUT_DIR)/10_grt.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/10_grt.sha256 flow/drt.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/11_drt.odb: $(LAYOUT_DIR)/11_drt.sha256 | $(LAYOUT_DIR)/10_grt.odb
	$(call layout_stage,drt,11_drt)
	@grep -E "^(router|antenna) violations|^(slow|fast|shift_slow|shift_fast) +setup" $(LAYOUT_DIR)/logs/11_drt.log

# The recovery stage runs on THREADS threads, and fails when it has not
# kept its margins (recover-check in the Makefile).
$(LAYOUT_DIR)/11_recover.sha256: $(LAYOUT_DIR)/11_drt.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/11_drt.sha256 flow/recover.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/11_recover.odb: private LAYOUT_ENV += THREADS=$(THREADS)
$(LAYOUT_DIR)/11_recover.odb: $(LAYOUT_DIR)/11_recover.sha256 scripts/check_recovery.py | $(LAYOUT_DIR)/11_drt.odb
	$(call layout_stage,recover,11_recover)
	@grep -E "^(buffers|cells|threshold|nets|setup margin|stage time)|^(slow|fast|shift_slow|shift_fast) +setup" \
	  $(LAYOUT_DIR)/logs/11_recover.log | grep -v "^cells held"
	@$(MAKE) --no-print-directory recover-check

$(LAYOUT_DIR)/12_final.sha256: $(LAYOUT_DIR)/11_recover.sha256 FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/11_recover.sha256 flow/final.tcl $(LAYOUT_COMMON),$(LAYOUT_VERSIONS))

$(LAYOUT_DIR)/12_final.odb: $(LAYOUT_DIR)/12_final.sha256 | $(LAYOUT_DIR)/11_recover.odb
	$(call layout_stage,final,12_final)

# The final stage writes both. The recipe makes make look at their dates
# again, so that the GDS and the picture follow a redone final stage.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/12_final.odb
	@test -s $@

# ----------------------------------------------------------------------------
# Clock tree by sink group
# ----------------------------------------------------------------------------

# Each corner is reported from a session of its own, on the stage's saved
# database with the parasitics that the stage timed with.
CLOCK_GROUP_STAGES  ?= 9_cts 10_grt 11_drt
CLOCK_GROUP_REPORTS := $(foreach stage,$(CLOCK_GROUP_STAGES),\
                         $(foreach corner,slow fast,$(LAYOUT_DIR)/reports/$(stage)_clock_groups_$(corner).rpt))

define clock_groups
	THREADS=$(THREADS) $(LAYOUT_ENV) CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(LAYOUT_DIR)/logs/$(1)_clock_groups_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1)_clock_groups_$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/reports/%_clock_groups_slow.rpt: $(LAYOUT_DIR)/%.odb flow/clock_report.tcl
	$(call clock_groups,$*,slow)

$(LAYOUT_DIR)/reports/%_clock_groups_fast.rpt: $(LAYOUT_DIR)/%.odb flow/clock_report.tcl
	$(call clock_groups,$*,fast)

.PHONY: clock-groups

clock-groups: $(CLOCK_GROUP_REPORTS)
	@for report in $(CLOCK_GROUP_REPORTS); do \
	  awk 'NR == 1 { print } /^## / { show = /^## Insertion/ } show && NF' $$report; \
	done

# ----------------------------------------------------------------------------
# Merged GDS and the routed picture
# ----------------------------------------------------------------------------

KLAYOUT         ?= klayout
VT_TAGS         := R L SL
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of the SRAM, which stays an empty cell.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_gds="$(GDS_CELLS)" -rd empty_cells='fakeram7_.*' \
	  > $(LAYOUT_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/final_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/final_gds.log

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(LAYOUT_DIR)/logs/final_image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/final_image.log; exit 1; }
	@test -s $@

route: $(LAYOUT_DIR)/11_drt.odb

final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png

# ----------------------------------------------------------------------------
# Slack of a saved stage at each grade
# ----------------------------------------------------------------------------

# Setup and hold in every scene of a stage from the clock tree on, against
# each grade's func and shift SDCs, on extracted wires once the stage is
# routed. TIMING_DIR can name another layout's folder, for example a trial's.
TIMING_STAGE    ?= 12_final
TIMING_DIR      ?= $(LAYOUT_DIR)

.PHONY: stage-timing

stage-timing:
	@mkdir -p $(TIMING_DIR)/reports
	@for grade in $(GRADES); do \
	  report=$(TIMING_DIR)/reports/$(TIMING_STAGE)_timing_$$grade; \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TIMING_DIR) REPORTS_DIR=$(TIMING_DIR)/reports \
	    SDC_FILE=constraints/$${grade}_func.sdc SHIFT_SDC_FILE=constraints/$${grade}_shift.sdc \
	    TIMING_STAGE=$(TIMING_STAGE) TIMING_REPORT=$$report.rpt THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/stage_timing.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	  sed "s|^# |$$grade: |" $$report.rpt; \
	done

# ----------------------------------------------------------------------------
# Slack of every net of a routed stage
# ----------------------------------------------------------------------------

# The worst setup slack through each signal net of a stage, on extracted
# wires against the flow's constraints, for the long net report (long-nets in
# the Makefile). NETS_DIR can name another layout's folder, and NETS_OUT the
# folder that the lists go to.
NETS_STAGE      ?= 12_final
NETS_DIR        ?= $(LAYOUT_DIR)
NETS_OUT        ?= $(NETS_DIR)/reports

.PHONY: net-slacks

net-slacks:
	@mkdir -p $(NETS_OUT)
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(NETS_DIR) REPORTS_DIR=$(NETS_OUT) \
	  SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) SLACK_STAGE=$(NETS_STAGE) \
	  SLACK_FILE=$(NETS_OUT)/$(NETS_STAGE)_net_slacks.tsv $(LAYPNR) -exit flow/net_slacks.tcl \
	  > $(NETS_OUT)/$(NETS_STAGE)_net_slacks.log 2>&1 || { tail -20 $(NETS_OUT)/$(NETS_STAGE)_net_slacks.log; exit 1; }
	@tail -1 $(NETS_OUT)/$(NETS_STAGE)_net_slacks.log
