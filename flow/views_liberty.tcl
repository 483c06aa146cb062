# ============================================================================
# views_liberty.tcl
# Liberty timing model of the block at one corner
# ============================================================================

# Each corner is written in a session of its own, because with both corners
# loaded the fast model takes values of the slow one (its core_clk minimum
# period, for one).
set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set corner $::env(VIEWS_CORNER)
set stage_corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# An empty SPEF_FILE times the model on placement estimates, for trials
# before routing.
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set library_name ${design_name}_[string tolower [dict get $corner_liberty $corner]]
write_timing_model -scene $corner -library_name $library_name $::env(VIEW_FILE)

# ----------------------------------------------------------------------------
# Check by reading back
# ----------------------------------------------------------------------------

read_liberty -corner $corner $::env(VIEW_FILE)
set model_pins [llength [get_lib_pins $library_name/$design_name/*]]
set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
if {$model_pins != $ports} {
  error "the model has $model_pins pins for $ports ports"
}
puts "timing model: library $library_name at $corner, $model_pins pins"
