# ============================================================================
# resize.tcl
# Buffering, sizing and legal placement after global placement
# ============================================================================

set stage_input 7_place
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the load and drive
# that integration sees do not depend on the logic behind it. Clock ports
# are left to the clock trees.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Global placement leaves long nets on the weak drivers that synthesis chose
# for wire-free timing, so slew and capacitance are mended first.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# ----------------------------------------------------------------------------
# Setup repair and legal placement
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $repair_setup_margin -repair_tns $repair_tns_percent \
  -max_passes $repair_max_passes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/8_resize_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/8_resize_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_resize_drv.rpt
report_design_area
report_wns
report_tns
report_wns > $reports_dir/8_resize_slack.rpt
report_tns >> $reports_dir/8_resize_slack.rpt
# ----------------------------------------------------------------------------
# Stops
# ----------------------------------------------------------------------------

# Every endpoint must be constrained and every constraint must match, so any
# finding of check_setup stops the flow.
with_output_to_variable setup_findings { check_setup -verbose }
if {[string trim $setup_findings] ne ""} {
  puts $setup_findings
  error "check_setup reports findings"
}

# Each supply net must reach every cell and macro through the grid.
foreach net {VDD VSS} {
  set grid_report $reports_dir/8_resize_grid_$net.rpt
  file delete $grid_report
  check_power_grid -net $net -error_file $grid_report
  if {[file exists $grid_report] && [file size $grid_report] > 0} {
    error "supply net $net has unconnected shapes, listed in $grid_report"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are unconnected"
}

save_stage 8_resize

# netlist for the equivalence check, without the physical-only cells
write_verilog -remove_cells [list $tap_master] $results_dir/8_resize.v
