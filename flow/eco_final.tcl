# ============================================================================
# eco_final.tcl
# ECO fill, supply connections and final views
# ============================================================================

set stage_input eco_2_route
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage eco_3_final
write_def $results_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results_dir/final.v
puts "wrote $results_dir/final.def and final.v"
