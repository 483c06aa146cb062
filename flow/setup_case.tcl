# ============================================================================
# setup_case.tcl
# Timing setup check of a saved stage after an edit
# ============================================================================

set stage_input $::env(CASE_STAGE)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_checks.tcl]

source $::env(CASE_EDIT)
stop_on_setup_findings [read_spare_list $results_dir/spares.txt]
