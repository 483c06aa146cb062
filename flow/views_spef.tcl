# ============================================================================
# views_spef.tcl
# Parasitics of the routed block as SPEF
# ============================================================================

set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform's rules hold a single model, so one SPEF serves both corners.
# Opens and shorts stop the extraction, because they must not reach the top.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
