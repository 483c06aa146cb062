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
VIEWS_NETLIST    ?= $(LAYOUT_DIR)/final.v
VIEWS_GDS        ?= $(LAYOUT_DIR)/final.gds
VIEWS_PARASITICS ?= $(VIEWS_DIR)/$(DESIGN).spef

VIEWS_INPUTS     := $(VIEWS_DATABASE) flow/settings.tcl flow/load.tcl
VIEWS_ENV        := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(VIEWS_WORK) \
                    VIEWS_STAGE=$(VIEWS_STAGE)
VIEWS_VERSIONS   := $(LAYPNR) -version; echo "$(VIEWS_ENV)"

VIEW_FILES       := $(addprefix $(VIEWS_DIR)/$(DESIGN), .lef _ss.lib _ff.lib .spef _func.sdc _shift.sdc .v .gds)

# Liberty models by their timing corner
CORNER_ss        := slow
CORNER_ff        := fast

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

# $(call view_copy,SOURCE) copies a view that the layout stages write.
define view_copy
	@rm -f $@
	cp $(1) $@
	@test -s $@ || { echo "$@ came out empty"; exit 1; }
endef

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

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

# The models are timed from copies of the constraints without set_driving_cell,
# so that no arc carries the driver assumed for the block alone. The top
# times the ports with its own drivers.
VIEWS_MODEL_SDC  := $(VIEWS_WORK)/$(DESIGN)_func.sdc $(VIEWS_WORK)/$(DESIGN)_shift.sdc

.SECONDARY: $(VIEWS_MODEL_SDC) $(VIEWS_WORK)/liberty_ss.sha256 $(VIEWS_WORK)/liberty_ff.sha256

$(VIEWS_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@ still drives its inputs"; exit 1; fi

$(VIEWS_WORK)/liberty_%.sha256: $(VIEWS_DATABASE) $(VIEWS_MODEL_SDC) $(VIEWS_PARASITICS) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) $(VIEWS_MODEL_SDC) $(VIEWS_PARASITICS) flow/views_liberty.tcl, \
	  $(VIEWS_VERSIONS); echo "corner $(CORNER_$*)")

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/liberty_%.sha256
	$(call view_run,liberty_$*,views_liberty,VIEW_FILE=$@ VIEWS_CORNER=$(CORNER_$*) \
	  SDC_FILE=$(word 1,$(VIEWS_MODEL_SDC)) SHIFT_SDC_FILE=$(word 2,$(VIEWS_MODEL_SDC)) \
	  SPEF_FILE=$(VIEWS_PARASITICS))
	@grep -E "^(parasitics|timing model):" $(VIEWS_WORK)/liberty_$*.log

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/sdc.sha256: $(VIEWS_DATABASE) FORCE
	$(call content_stamp,$@,$(VIEWS_INPUTS) $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl,$(VIEWS_VERSIONS))

VIEWS_SDC        := $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc

$(VIEWS_SDC) &: $(VIEWS_WORK)/sdc.sha256
	$(call view_run,sdc,views_sdc,SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
	  FUNC_SDC_VIEW=$(word 1,$(VIEWS_SDC)) SHIFT_SDC_VIEW=$(word 2,$(VIEWS_SDC)),$(VIEWS_SDC))
	@grep -E "differ as written" $(VIEWS_WORK)/sdc.log

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/netlist.sha256: $(VIEWS_NETLIST) FORCE
	$(call content_stamp,$@,$(VIEWS_NETLIST),echo "$(VIEWS_NETLIST)")

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_WORK)/netlist.sha256
	$(call view_copy,$(VIEWS_NETLIST))

$(VIEWS_WORK)/gds.sha256: $(VIEWS_GDS) FORCE
	$(call content_stamp,$@,$(VIEWS_GDS),echo "$(VIEWS_GDS)")

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_WORK)/gds.sha256
	$(call view_copy,$(VIEWS_GDS))
