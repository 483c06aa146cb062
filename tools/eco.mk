# ============================================================================
# eco.mk
# Layout recipes of the metal-only ECO on spares
# ============================================================================

# The ECO starts from the routed database of release 2.2 and its spare
# list, and writes its stages to $(ECO_LAYOUT). No cell is added, moved or
# removed: the change is mapped onto spares, the touched nets are routed
# among the held wiring of every other net, and the result is spliced in.
ECO_SPARES      := $(LAYOUT_DIR)/spares.txt
ECO_ENV         := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
                   SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT)
ECO_COMMON      := $(LAYOUT_COMMON) flow/eco_settings.tcl
ECO_VERSIONS    := $(LAYPNR) -version; echo "$(ECO_ENV)"
ECO_TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_TRIES       ?= 4

.PHONY: eco-layout eco-route

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

eco-route: $(ECO_LAYOUT)/eco_2_route.def

# $(call eco_stage,SCRIPT,LOG,VARIABLES) runs one layout script of the ECO.
define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	THREADS=$(THREADS) $(ECO_ENV) $(3) $(LAYPNR) -exit flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# A copy of the released database and spare list, redone when they change
$(ECO_LAYOUT)/eco_0_start.sha256: $(LAYOUT_DIR)/12_final.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_DIR)/12_final.sha256 $(ECO_SPARES),true)

$(ECO_LAYOUT)/eco_0_start.odb: $(ECO_LAYOUT)/eco_0_start.sha256
	cp $(LAYOUT_DIR)/12_final.odb $@
	cp $(ECO_SPARES) $(ECO_LAYOUT)/spares.txt

# ----------------------------------------------------------------------------
# Map, held wiring and route
# ----------------------------------------------------------------------------

# Each try maps the change onto the free spares, cuts the wiring of nets
# that only lost pins back to their kept pins, holds every other net as
# special wiring and routes the rest on M2 to M4. A try that the router
# cannot close names spares to leave out and nets to route whole, and the
# next try starts from the map again with them.
ECO_ROUTE_INPUTS := flow/eco_map.tcl flow/eco_route.tcl scripts/eco_hold_wiring.py tools/eco_retry.py

$(ECO_LAYOUT)/eco_2_route.sha256: $(ECO_LAYOUT)/eco_0_start.sha256 FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT)/eco_0_start.sha256 $(ECO_ROUTE_INPUTS) $(ECO_COMMON),\
	  $(ECO_VERSIONS); echo "tries $(ECO_TRIES)")

$(ECO_LAYOUT)/eco_2_route.def: $(ECO_LAYOUT)/eco_2_route.sha256 | $(ECO_LAYOUT)/eco_0_start.odb
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	rm -f $(ECO_LAYOUT)/eco_avoid.txt $(ECO_LAYOUT)/eco_reroute.txt
	touch $(ECO_LAYOUT)/eco_avoid.txt $(ECO_LAYOUT)/eco_reroute.txt
	@try=1; while :; do \
	  echo "try $$try"; \
	  THREADS=$(THREADS) $(ECO_ENV) ECO_SPARES=$(ECO_LAYOUT)/spares.txt ECO_AVOID=$(ECO_LAYOUT)/eco_avoid.txt \
	    $(LAYPNR) -exit flow/eco_map.tcl > $(ECO_LAYOUT)/logs/eco_1_map.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/logs/eco_1_map.log; exit 1; }; \
	  grep -E "^(cone|pins moved|spares used|nets new|slew and load|hold round)" $(ECO_LAYOUT)/logs/eco_1_map.log; \
	  $(PYTHON) scripts/eco_hold_wiring.py --def $(ECO_LAYOUT)/eco_1_map.def --nets $(ECO_LAYOUT)/eco_1_map_nets.txt \
	    --lef $(ECO_TECH_LEF) --reroute $(ECO_LAYOUT)/eco_reroute.txt --pruned $(ECO_LAYOUT)/eco_2_pruned.def \
	    --out $(ECO_LAYOUT)/eco_2_held.def --route-list $(ECO_LAYOUT)/eco_2_route_nets.txt \
	    > $(ECO_LAYOUT)/logs/eco_2_held.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/eco_2_held.log; exit 1; }; \
	  grep -E "^(held|nets)" $(ECO_LAYOUT)/logs/eco_2_held.log; \
	  if THREADS=$(THREADS) $(ECO_ENV) ECO_HELD_DEF=$(ECO_LAYOUT)/eco_2_held.def \
	       ECO_ROUTED_DEF=$(ECO_LAYOUT)/eco_2_route.tmp.def \
	       $(LAYPNR) -exit flow/eco_route.tcl > $(ECO_LAYOUT)/logs/eco_2_route.log 2>&1; then \
	    grep -E "^(nets routed|router violations|antenna violations)" $(ECO_LAYOUT)/logs/eco_2_route.log; \
	    mv $(ECO_LAYOUT)/eco_2_route.tmp.def $@; break; \
	  fi; \
	  grep -E "^(route pass|router violations)|DRT-0073" $(ECO_LAYOUT)/logs/eco_2_route.log | tail -3; \
	  cp $(ECO_LAYOUT)/logs/eco_2_route.log $(ECO_LAYOUT)/logs/eco_2_route_try$$try.log; \
	  if [ $$try -ge $(ECO_TRIES) ]; then echo "eco route: no clean route in $(ECO_TRIES) tries"; exit 1; fi; \
	  $(PYTHON) tools/eco_retry.py --log $(ECO_LAYOUT)/logs/eco_2_route.log \
	    --drc $(ECO_LAYOUT)/reports/eco_route_drc.rpt --def $(ECO_LAYOUT)/eco_1_map.def \
	    --nets $(ECO_LAYOUT)/eco_1_map_nets.txt --spares $(ECO_LAYOUT)/spares.txt \
	    --avoid $(ECO_LAYOUT)/eco_avoid.txt --reroute $(ECO_LAYOUT)/eco_reroute.txt || exit 1; \
	  try=$$((try + 1)); \
	done

# ----------------------------------------------------------------------------
# Splice, read back and final views
# ----------------------------------------------------------------------------

$(ECO_LAYOUT)/eco_3_splice.def: $(ECO_LAYOUT)/eco_2_route.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_LAYOUT)/eco_2_pruned.def --routed $< \
	  --route-nets $(ECO_LAYOUT)/eco_2_route_nets.txt --out $@ --report $(ECO_LAYOUT)/reports/eco_3_splice.rpt \
	  > $(ECO_LAYOUT)/logs/eco_3_splice.log 2>&1 || { cat $(ECO_LAYOUT)/logs/eco_3_splice.log; rm -f $@; exit 1; }
	@grep -E "^(nets spliced|wire all)" $(ECO_LAYOUT)/logs/eco_3_splice.log

$(ECO_LAYOUT)/eco_4_read.odb: $(ECO_LAYOUT)/eco_3_splice.def flow/eco_read.tcl
	$(call eco_stage,eco_read,eco_4_read,ECO_SPLICED_DEF=$< ECO_STAGE=eco_4_read)

$(ECO_LAYOUT)/eco_5_final.odb: $(ECO_LAYOUT)/eco_4_read.odb flow/eco_final.tcl $(ECO_COMMON)
	$(call eco_stage,eco_final,eco_5_final)
	@grep -E "^(slow|fast|shift_slow|shift_fast) +setup" $(ECO_LAYOUT)/logs/eco_5_final.log

# Every net that the ECO did not touch, and every section but the nets, must
# be in the final DEF as in the released one, byte for byte.
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/eco_5_final.odb
	@test -s $@
	@if [ $@ = $(ECO_LAYOUT)/final.def ]; then \
	  $(PYTHON) scripts/eco_untouched.py --start $(LAYOUT_DIR)/final.def --final $@ \
	    --nets $(ECO_LAYOUT)/eco_1_map_nets.txt > $(ECO_LAYOUT)/reports/untouched.rpt; \
	  status=$$?; cat $(ECO_LAYOUT)/reports/untouched.rpt; [ $$status -eq 0 ] || { rm -f $@; exit 1; }; \
	fi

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
