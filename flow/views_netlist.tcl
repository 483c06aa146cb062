# ============================================================================
# views_netlist.tcl
# Netlist, DEF and connections of the routed block
# ============================================================================

set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set read_constraints 0
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] views_connections.tcl]

# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------

# Taps and fill have no function and stay out of the netlist. The DEF holds
# them, and the GDS is streamed from it.
set physical_only [concat [list $tap_master] $fill_cells]
write_verilog -remove_cells $physical_only $::env(VIEW_FILE)
write_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Connections of the database
# ----------------------------------------------------------------------------

write_connections $::env(CONNECTIONS_FILE) $physical_only
puts "netlist: [file tail $::env(VIEW_FILE)] and [file tail $::env(DEF_FILE)] from $stage_input"
