# ============================================================================
# place.tcl
# Timing-driven global placement around the fixed slices
# ============================================================================

set stage_input 6_slices
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -density $place_density
restitch_chains

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The free area is the L-shaped core less the SRAM keep-outs, as the outline
# was sized. Tap and end cells are not counted as cells. The spares are
# counted in the cell area and given on their own too.
set edges [die_edges]
dict with edges {}
set m $core_margin
set core_area [expr {($die_right - $die_left - 2 * $m) * ($die_top - $die_bottom - 2 * $m) \
  - ($die_right - $upper_right) * ($die_top - $lower_top)}]
set keepout_area 0.0
foreach keepout [sram_keepouts] {
  lassign $keepout x1 y1 x2 y2
  set keepout_area [expr {$keepout_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set free_area [expr {$core_area - $keepout_area}]

set cell_area 0.0
set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_master} {
    incr tap_count
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cell_count
}
set spare_share [expr {100.0 * $spare_area / $free_area}]

set report [open $reports_dir/7_place_utilization.rpt w]
foreach line [list \
  [format "core area          %10.1f um2" $core_area] \
  [format "SRAM keep-outs     %10.1f um2" $keepout_area] \
  [format "free area          %10.1f um2" $free_area] \
  [format "cells              %10d" $cell_count] \
  [format "tap and end cells  %10d" $tap_count] \
  [format "cell area          %10.1f um2" $cell_area] \
  [format "spare cells        %10d" $spare_count] \
  [format "spare area         %10.1f um2" $spare_area] \
  [format "utilization        %10.1f %%" [expr {100.0 * $cell_area / $free_area}]] \
  [format "spare utilization  %10.2f %%" $spare_share]] {
  puts $line
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/7_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/7_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_place_drv.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_wns > $reports_dir/7_place_slack.rpt
report_tns >> $reports_dir/7_place_slack.rpt

save_stage 7_place
