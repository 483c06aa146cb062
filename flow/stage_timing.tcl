# ============================================================================
# stage_timing.tcl
# Slack of a saved stage against one grade's constraints
# ============================================================================

set stage_input $::env(TIMING_STAGE)
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_thread_count $::env(THREADS)

set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -global_routing
}

set report [open $::env(TIMING_REPORT) w]
puts $report "# $stage_input against $::env(SDC_FILE)"
foreach line [scene_slacks] {
  puts $line
  puts $report $line
}
close $report
