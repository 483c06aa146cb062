# ============================================================================
# eco_route.tcl
# ECO detailed route of the touched nets
# ============================================================================

set stage_input eco_1_place
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router keeps the released wires and routes the nets that the ECO
# left without wires. A rerouted net can break an antenna rule again, so
# bridges are repaired and the router runs again, up to three times.
set drc_report $reports_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $drt_end_iterations -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports_dir/eco_route_antenna.rpt]
set round 0
while {$antennas > 0 && $violations == 0 && [incr round] <= 3} {
  puts "antenna round $round: $antennas violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $drt_end_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports_dir/eco_route_antenna.rpt]
}

set moved 0
dict for {name place} $places_before {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
puts "cells moved by routing: $moved"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_route
set report [open $reports_dir/eco_route_timing.rpt w]
foreach scene {slow fast} {
  with_output_to_variable text {
    report_checks -path_delay min_max -to [get_pins {u_regs.response_*/D}] -scenes $scene -digits 1 }
  puts $report $text
}
close $report

save_stage eco_2_route

set report [open $reports_dir/eco_route_counts.rpt w]
foreach line [list "router violations  $violations" "antenna violations $antennas" "cells moved        $moved"] {
  puts $line
  puts $report $line
}
close $report
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $drc_report"
}
if {$moved > 0} {
  error "$moved cells moved in routing"
}
