# ============================================================================
# cts.tcl
# Clock trees, scan enable tree and repair at both corners
# ============================================================================

set stage_input 8_resize
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set firm_before [firm_places]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Placement repair buffered scan_en while the func mode held it constant, so
# its slews were never judged and some reach twice the limit in shift. The
# old buffers and inverters go, with the clock inverters that repair took as
# repeaters, and a tree is built by location.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks {}
set enable_old {}
set queue [list [list $enable_net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(?:CK)?(BUF|INV)} $master -> kind]} {
      lappend enable_old $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend enable_sinks $iterm
    }
  }
}
set points {}
foreach iterm $enable_sinks {
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend points [list $iterm $x $y]
}
foreach inst $enable_old {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# Splits points {item x y} at the median of their wider side until no group
# holds more than limit.
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $wide $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}

# Each level puts one buffer at the middle of every group of the level below.
set level 0
set enable_buffers 0
while {[llength $points] > $enable_top_fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $enable_leaf_cell : $enable_branch_cell}]]
  set limit [expr {$level == 0 ? $enable_leaf_fanout : $enable_branch_fanout}]
  set next {}
  set index 0
  foreach group [split_points $points $limit] {
    # A net may not share its buffer's name, or the netlist cannot be read.
    set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach point $group {
      [lindex $point 0] connect $net
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  puts "scan enable tree level $level: $index buffers"
  set points $next
  incr level
}
foreach point $points {
  [lindex $point 0] connect $enable_net
}
puts "scan enable tree: [llength $enable_sinks] pins, [llength $enable_old] cells removed, $enable_buffers buffers in $level levels"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Both trees start at their ports, ring_clk's on the right edge of the lower
# arm, where its registers are. A core_clk root fixed in the middle of the
# band made the tree come back from the far end of the lower arm and pad the
# near registers with detours, some 30 ps more insertion delay.
#
# The butterfly and write-register gates each clock registers across the
# whole band, so the net under one gate ran up to 90 um each way, and its
# delay nearly doubled at global routing. The layout tool's options in
# CLOCK_TREE_OPTIONS let the tree builder copy such gates next to their
# registers.
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : {}}]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
report_cts -out_file $reports_dir/9_cts_tree.rpt

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_chains.tcl]
set scan_chain_file 9_cts_scan_chains.txt
set keep_port_buffers 1
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set leaf_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}
restitch_chains

# Every cell that drives a clock net is locked, so that legalizing repair
# buffers cannot move it. Hold buffers at the mouths of the SRAM pin channels,
# where the bank gates stand, had pushed them up to 11 um aside.
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      incr clock_cells
      break
    }
  }
}
puts "clock tree cells locked: $clock_cells"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so both modes are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
estimate_parasitics -placement

set report [open $reports_dir/9_cts_before_repair.rpt w]
puts $report [join [scene_slacks] \n]
close $report

# ----------------------------------------------------------------------------
# Electrical, setup and hold repair
# ----------------------------------------------------------------------------

# The func mode holds scan_en constant, so its tree is repaired in shift.
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}

# Hold into the SRAMs is repaired at global routing alone. The placement
# estimate prices the SRAM clock nets at signal values and the data wires in
# the pin channels short, and read the write data inputs 36 ps worse than
# extraction on average, so five in six of this stage's hold buffers went
# there. The global route estimate came within 2 ps of extraction.
set sram_inputs {}
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  set sram_inputs [concat $sram_inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]]
}
foreach mode {func shift} {
  set_mode $mode
  set_false_path -hold -to $sram_inputs
}
set_mode func

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement

foreach mode {func shift} {
  set_mode $mode
  unset_path_exceptions -hold -to $sram_inputs
}
set_mode func
check_placement -verbose
check_firm_places $firm_before

# ----------------------------------------------------------------------------
# SRAM clock drivers
# ----------------------------------------------------------------------------

# Each driver of a macro clock pin is sized to bring its macro to the mean
# register arrival, with the net priced at the layers it routes on. The
# signal values that the estimate takes for these 50 um nets gave 45 ps where
# extraction gave 20, so the SRAMs had come out that much early after routing.
set_wire_rc -signal -layers $macro_clock_layers
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
set macro_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
foreach pin $macro_pins {
  set driver [get_property [get_pins -of_objects [get_property $pin net] -filter "direction==output"] instance]
  set before [get_property $pin arrival_max_rise]
  if {[lsearch -exact $macro_clock_cells [get_property $driver ref_name]] < 0} {
    puts [format "macro clock %s: driven by %s, left as it is" [get_full_name $pin] [get_property $driver ref_name]]
    continue
  }
  set best {}
  foreach cell $macro_clock_cells {
    replace_cell $driver $cell
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $register_mean)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $cell $error]
    }
  }
  replace_cell $driver [lindex $best 0]
  estimate_parasitics -placement
  puts [format "macro clock %s: %s, %.1f ps to %.1f ps against %.1f ps" [get_full_name $pin] [lindex $best 0] \
    $before [get_property $pin arrival_max_rise] $register_mean]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 9_cts

save_stage 9_cts
