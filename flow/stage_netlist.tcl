# ============================================================================
# stage_netlist.tcl
# Netlist of one saved layout stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(STAGE_DB)

# Taps and fill have no function, and the cell models have none of them.
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(STAGE_NETLIST)
puts "wrote $::env(STAGE_NETLIST)"
