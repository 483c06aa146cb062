# ============================================================================
# eco_route.tcl
# Route of the touched nets among held wiring
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

set platform_dir $::env(PLATFORM_DIR)
set reports_dir  $::env(REPORTS_DIR)
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Scratch design
# ----------------------------------------------------------------------------

# The session starts from the held DEF, in which every net but the touched
# and new ones is special wiring. The router's database of the layout
# crashes in this step, so it is never read here.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed_nets
  }
}
puts "nets to route: $routed_nets"
if {$routed_nets == 0} {
  error "the held DEF has no net to route"
}

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
set_routing_layers -clock $eco_bottom_layer-$eco_top_layer
global_route -verbose

# A call that stops with violations left is followed by another from its
# result, which often clears the last few between neighbouring spare pins.
# Pin vias are kept inside the cells' M1 pins, so that their pads leave the
# M1 mask as it is.
set drc_report $reports_dir/eco_route_drc.rpt
set pass 0
while {1} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter $eco_drt_end_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route pass $pass: $violations violations"
  if {$violations == 0 || [incr pass] >= $eco_drt_passes} {
    break
  }
}
set antennas [check_antennas -report_file $reports_dir/eco_route_antenna.rpt]

write_def $::env(ECO_ROUTED_DEF)

set report [open $reports_dir/eco_route_counts.rpt w]
foreach line [list "nets routed        $routed_nets" "router violations  $violations" \
                   "antenna violations $antennas"] {
  puts $line
  puts $report $line
}
close $report
if {$violations > 0} {
  error "the held-wiring route left $violations violations, listed in $drc_report"
}
