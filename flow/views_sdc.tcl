# ============================================================================
# views_sdc.tcl
# Constraints of both modes as timed on the block
# ============================================================================

# Both corners are loaded, as in the layout stages, so the register that each
# port budget refers to is the one nearest the mean arrival at both corners,
# and one file serves both.
set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The written files name the reference register of each port budget and
# list the registers of the crossings, so the top needs no helper to read them.
write_sdc -mode func $::env(FUNC_SDC_VIEW)
write_sdc -mode shift $::env(SHIFT_SDC_VIEW)
puts "constraints: [file tail $::env(FUNC_SDC_VIEW)] and [file tail $::env(SHIFT_SDC_VIEW)]"
