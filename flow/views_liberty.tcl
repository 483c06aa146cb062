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

# The library is named after the grade and corner (rs_encoder_1200_ss), so
# that the top can tell the models apart.
set library_name $::env(VIEWS_LIBRARY)
write_timing_model -scene $corner -library_name $library_name $::env(VIEW_FILE)

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# Earliest, mean and latest arrival at the register clock pins, for the top's
# clock tree. The mean is the one that the port budgets count from.
set file [open $::env(CLOCK_LATENCY) w]
foreach clock {core_clk ring_clk} {
  with_output_to_variable text { report_clock_latency -clocks $clock -scenes $corner -digits 1 }
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest]} {
    error "no latency of $clock at $corner"
  }
  set mean [format %.1f [mean_clock_arrival $clock $corner]]
  puts $file "$clock $corner $earliest $mean $latest"
  puts "insertion delay: $clock at $corner, $earliest to $latest ps, mean $mean ps"
}
close $file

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
