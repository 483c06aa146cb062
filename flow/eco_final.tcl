# ============================================================================
# eco_final.tcl
# ECO timing on extracted wires and final views
# ============================================================================

set stage_input eco_4_read
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_5_final

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Fill and supply connections come from the start as they are, since no
# cell is added, moved or removed.
save_stage eco_5_final
write_def $results_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results_dir/final.v
puts "wrote $results_dir/final.def and final.v"
