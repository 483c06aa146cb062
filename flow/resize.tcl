# ============================================================================
# resize.tcl
# Buffering, sizing and legal placement after global placement
# ============================================================================

set stage_input 7_place
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_checks.tcl]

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

# ----------------------------------------------------------------------------
# Spare cells fixed
# ----------------------------------------------------------------------------

# Once legal, the spares are fixed (FIRM, as the slices), so that no later
# repair, recovery or legalizing moves, sizes or removes them, and every
# later stage checks their places. The list is written again with their
# places.
set spare_list_file $results_dir/spares.txt
set spares [read_spare_list $spare_list_file]
set handle [open $spare_list_file w]
puts $handle "# name master cluster region x y"
dict for {name entry} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is gone after placement repair"
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  lassign $entry master cluster region
  puts $handle [format "%s %s %s %s %.3f %.3f" $name [[$inst getMaster] getName] $cluster $region \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
puts "spare cells fixed: [dict size $spares]"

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
# finding of check_setup stops the flow. The clock pins of the listed spare
# flops are the one exception, since they stay tied low until a metal change
# uses a spare.
stop_on_setup_findings $spares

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
