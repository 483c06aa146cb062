# ============================================================================
# drt.tcl
# Detailed route, violation and antenna counts
# ============================================================================

set stage_input 10_grt
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
source [file join [file dirname [info script]] long_nets.tcl]
keep_long_nets_up
set firm_before [firm_places]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $reports_dir/11_drt_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $drt_end_iterations -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports_dir/11_drt_antenna.rpt]
check_firm_places $firm_before

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The extraction serves this report only. Sign-off extracts the final DEF
# itself.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 11_drt

save_stage 11_drt

set report [open $reports_dir/11_drt_counts.rpt w]
foreach line [list "router violations  $violations" "antenna violations $antennas"] {
  puts $line
  puts $report $line
}
close $report
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $drc_report"
}
