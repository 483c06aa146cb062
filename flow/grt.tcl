# ============================================================================
# grt.tcl
# Global route, antennas and repair on routed estimates
# ============================================================================

set stage_input 9_cts
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] long_nets.tcl]
keep_long_nets_up
set firm_before [firm_places]

# Overflow against the reserve is counted, not a stop. The gcells over it
# still had free tracks in every run so far, and the detailed route stage
# stops on any violation that is left.
proc count_overflow {report} {
  set gcells 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type:*" $line]} {
        incr gcells
      }
    }
    close $stream
  }
  puts "global route: $gcells gcells over the reserve"
  return $gcells
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The first route goes without timing. The router ends its rounds against
# congestion early either way, with gcells along the band's M5 straps over the
# reserve, but without timing it left fewer in every trial (658 against 733 on
# this tree). Timing is repaired on its routes below.
set congestion $reports_dir/10_grt_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose -critical_nets_percentage 0
count_overflow $congestion
file rename -force $congestion $reports_dir/10_grt_congestion_first.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so repairs use metal bridges alone.
repair_antennas -jumper_only
puts "antenna violations after repair: [check_antennas -report_file $reports_dir/10_grt_antenna.rpt]"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $reports_dir/10_grt_before_repair.rpt w]
puts $report [join [scene_slacks] \n]
close $report

global_route -start_incremental
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set report [open $reports_dir/10_grt_overflow.rpt w]
puts $report "gcells over the reserve [count_overflow $congestion]"
close $report
check_placement -verbose
check_firm_places $firm_before

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 10_grt

save_stage 10_grt
