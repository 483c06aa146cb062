# ============================================================================
# final.tcl
# Fill, supply connections and the final DEF and netlist
# ============================================================================

set stage_input 11_recover
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells carry M1 shapes that can break spacing to routed wires, so the
# routed rows get plain fillers only.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage 12_final
write_def $results_dir/final.def

# netlist without the physical-only cells, for the equivalence check
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results_dir/final.v
puts "wrote $results_dir/final.def and final.v"
