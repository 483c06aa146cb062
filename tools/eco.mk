# ============================================================================
# eco.mk
# Layout recipes of the release 1.1 ECO
# ============================================================================

# The ECO starts from the routed database of release 1.0 and writes its
# stages to $(ECO_LAYOUT). The cell list comes from the Makefile.
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_ENV         := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
                   SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) ECO_CELLS=$(ECO_CELLS)

# Options of the layout tool's own repair, which the ECO placement stage
# passes on: no cell moves, no second placement and no rebuilt logic, since
# every released cell must stay as it is.
ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again -skip_remap
ECO_ENV         += ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)"
ECO_VERSIONS    := $(LAYPNR) -version; echo "$(ECO_ENV)"
ECO_STAGES      := eco_1_place eco_2_route eco_3_final

.PHONY: eco-layout $(addprefix layout-,$(ECO_STAGES))

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

$(foreach stage,$(ECO_STAGES),$(eval layout-$(stage): $(ECO_LAYOUT)/$(stage).odb))

define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	$(ECO_ENV) $(LAYPNR) -exit flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The start is a copy of the released database, redone when that changes.
$(ECO_LAYOUT)/eco_0_start.sha256: $(LAYOUT_DIR)/12_final.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/12_final.sha256,true)

$(ECO_LAYOUT)/eco_0_start.odb: $(ECO_LAYOUT)/eco_0_start.sha256
	cp $(LAYOUT_DIR)/12_final.odb $@

$(ECO_LAYOUT)/eco_1_place.sha256: $(ECO_LAYOUT)/eco_0_start.sha256 $(ECO_CELLS) FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT)/eco_0_start.sha256 $(ECO_CELLS) flow/eco_place.tcl $(LAYOUT_COMMON),$(ECO_VERSIONS))

$(ECO_LAYOUT)/eco_1_place.odb: $(ECO_LAYOUT)/eco_1_place.sha256 | $(ECO_LAYOUT)/eco_0_start.odb
	$(call eco_stage,eco_place,eco_1_place)
	@grep -E "^ECO cells|^repair cells|^nets routed|^released cells|^(slow|fast|shift_slow|shift_fast) +setup" \
	  $(ECO_LAYOUT)/logs/eco_1_place.log

$(ECO_LAYOUT)/eco_2_route.sha256: $(ECO_LAYOUT)/eco_1_place.sha256 FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT)/eco_1_place.sha256 flow/eco_route.tcl $(LAYOUT_COMMON),$(ECO_VERSIONS))

$(ECO_LAYOUT)/eco_2_route.odb: $(ECO_LAYOUT)/eco_2_route.sha256 | $(ECO_LAYOUT)/eco_1_place.odb
	$(call eco_stage,eco_route,eco_2_route)
	@grep -E "^(router|antenna) violations|^cells moved|^antenna round|^(slow|fast|shift_slow|shift_fast) +setup" \
	  $(ECO_LAYOUT)/logs/eco_2_route.log

$(ECO_LAYOUT)/eco_3_final.sha256: $(ECO_LAYOUT)/eco_2_route.sha256 FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT)/eco_2_route.sha256 flow/eco_final.tcl $(LAYOUT_COMMON),$(ECO_VERSIONS))

$(ECO_LAYOUT)/eco_3_final.odb: $(ECO_LAYOUT)/eco_3_final.sha256 | $(ECO_LAYOUT)/eco_2_route.odb
	$(call eco_stage,eco_final,eco_3_final)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/eco_3_final.odb

# ----------------------------------------------------------------------------
# Merged GDS and the routed picture
# ----------------------------------------------------------------------------

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd cell_gds="$(GDS_CELLS)" -rd empty_cells='fakeram7_.*' \
	  > $(ECO_LAYOUT)/logs/final_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/final_gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/logs/final_gds.log

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def flow/image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE_FILE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(ECO_LAYOUT)/logs/final_image.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/final_image.log; exit 1; }
	@test -s $@
