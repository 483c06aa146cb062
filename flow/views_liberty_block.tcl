# ============================================================================
# views_liberty_block.tcl
# Block timing of the port groups for the model read-back
# ============================================================================

# The block and its model are timed under the same constraints, in sessions
# of their own. These count each port budget from the clock edge at the port,
# because the model has no register to refer to, and have no set_max_delay
# that ignores clock latency, because a Liberty arc always holds the latency.
set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set corner $::env(VIEWS_CORNER)
set stage_corners [list $corner]
set ::clock_tree_built 0
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] views_ports.tcl]
set_propagated_clock [all_clocks]

if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set file [open $::env(BLOCK_SLACKS) w]
dict for {key slack} [group_slacks $corner] {
  puts $file "$key $slack"
}
puts $file "core_clk period [core_clk_min_period $corner]"
close $file
puts "block slacks: [file tail $::env(BLOCK_SLACKS)] at $corner"
