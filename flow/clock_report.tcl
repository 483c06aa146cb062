# ============================================================================
# clock_report.tcl
# Clock insertion delay by sink group and tree level
# ============================================================================

set stage_input $::env(CLOCK_STAGE)
set stage_corners [list $::env(CLOCK_CORNER)]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Pin properties give the extremes over every loaded scene, so each corner is
# reported from a session of its own.
set corner [lindex $stage_corners 0]

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
switch -glob $stage_input {
  9_* {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  10_* {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  }
  default {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set parasitics "extraction"
  }
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# A sink belongs to the group of the nearest clock gate above it, matched in
# this order. Sinks with no gate above them are ungated. Copies of a gate made
# by the tree builder carry its name with other separators, so names are
# compared with every run of separators as one underscore.
set gate_groups {
  banks        {gen_bank_*_u_bank_*}
  lane_stages  {u_unit_*}
  write_regs   {u_write_xbar_*}
  contexts     {u_scheduler_*}
  other_gates  {*}
}
set group_order {banks lane_stages write_regs contexts other_gates ungated ring_clk}
set level_order {root trunk gate branch leaf wire}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

proc is_gate {cell} {
  global clock_gate_cells
  foreach pattern $clock_gate_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Clock path above a pin, from the port down, as {instance cell input output}.
# Paths are shared from a driver up, so they are kept by driver.
array set path_above {}
proc clock_path {pin} {
  global path_above
  set net [get_property $pin net]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0} {
    return {}
  }
  set name [get_full_name $driver]
  if {![info exists path_above($name)]} {
    set inst [get_property $driver instance]
    set cell [get_property $inst ref_name]
    if {[is_gate $cell]} {
      set input [get_pins -of_objects $inst -filter "name==CLK"]
    } else {
      set input [get_pins -of_objects $inst -filter "direction==input"]
    }
    set path_above($name) [concat [clock_path $input] [list [list $inst $cell $input $driver]]]
  }
  return $path_above($name)
}

proc gate_name {inst} {
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $inst] _]
  return [regsub {^clone_[0-9]+_} $name {}]
}

proc group_of {path} {
  global gate_groups
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $path $index] inst cell
    if {[is_gate $cell]} {
      foreach {group pattern} $gate_groups {
        if {[string match $pattern [gate_name $inst]]} {
          return [list $group $inst]
        }
      }
    }
  }
  return {ungated {}}
}

# Late arrival at a sink, split by the level of the cell that each piece of
# it passes. A cell's share holds the wire into it. The root is the first
# cell after the port, and the leaf the cell that drives the sink.
proc levels_of {path sink} {
  set gate_index -1
  for {set index 0} {$index < [llength $path]} {incr index} {
    if {[is_gate [lindex $path $index 1]]} {
      set gate_index $index
    }
  }
  set shares [dict create root 0.0 trunk 0.0 gate 0.0 branch 0.0 leaf 0.0 wire 0.0]
  set previous 0.0
  set last [expr {[llength $path] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $path $index] inst cell input output
    if {$index == 0} {
      set level root
    } elseif {[is_gate $cell]} {
      set level gate
    } elseif {$index == $last} {
      set level leaf
    } elseif {$gate_index >= 0 && $index > $gate_index} {
      set level branch
    } else {
      set level trunk
    }
    set arrival [late $output]
    dict set shares $level [expr {[dict get $shares $level] + $arrival - $previous}]
    set previous $arrival
  }
  dict set shares wire [expr {[late $sink] - $previous}]
  return [list $shares [expr {[llength $path] - 1}]]
}

proc center_of {inst} {
  global block dbu
  set box [[$block findInst [get_full_name $inst]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Walk the sinks
# ----------------------------------------------------------------------------

foreach group $group_order {
  set early_of($group) {}
  set late_of($group) {}
  set depth_of($group) {}
  foreach level $level_order {
    set share_of($group,$level) 0.0
  }
}
array set gate_sinks {}

foreach clock {core_clk ring_clk} {
  foreach sink [all_registers -clock $clock -clock_pins] {
    set path [clock_path $sink]
    if {$clock eq "ring_clk"} {
      lassign {ring_clk {}} group gate
    } else {
      lassign [group_of $path] group gate
    }
    lappend early_of($group) [early $sink]
    lappend late_of($group) [late $sink]
    lassign [levels_of $path $sink] shares depth
    lappend depth_of($group) $depth
    foreach level $level_order {
      set share_of($group,$level) [expr {$share_of($group,$level) + [dict get $shares $level]}]
    }
    if {$gate ne ""} {
      lappend gate_sinks([get_full_name $gate]) [list $sink [center_of [get_property $sink instance]]]
      set copy_of([get_full_name $gate]) [gate_name $gate]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set label [dict get $corner_liberty $corner]
set report [open $reports_dir/${stage_input}_clock_groups_$corner.rpt w]
puts $report "# $stage_input at $corner ($label), $parasitics"
puts $report ""

puts $report "## Clock latency by scene (ps, rising edge)"
puts $report ""
puts $report [format "%-11s %-9s %8s %8s %8s" scene clock earliest latest spread]
foreach scene [concat [get_scenes -modes func] [get_scenes -modes shift]] {
  set_mode [expr {[llength [get_scenes -modes func $scene]] ? "func" : "shift"}]
  foreach clock {core_clk ring_clk} {
    with_output_to_variable text { report_clock_latency -clocks $clock -scenes [get_name $scene] -digits 1 }
    set rise [string range $text 0 [string first "fall -> fall" $text]]
    if {![regexp -line {^\s*(\S+)\s+(\S+)\s+latency\s*$} $rise -> low high]
        || ![regexp -line {^\s*(\S+)\s+skew\s*$} $rise -> spread]} {
      error "no latency of $clock in scene [get_name $scene]"
    }
    puts $report [format "%-11s %-9s %8.1f %8.1f %8.1f" [get_name $scene] $clock $low $high $spread]
  }
}
puts $report ""

# Early arrivals give the minimum and late arrivals the mean and maximum, as
# the skew bound counts them. The late spread leaves the derates out.
puts $report "## Insertion delay by sink group (ps, rising edge)"
puts $report ""
puts $report [format "%-12s %6s %8s %8s %8s %8s %8s %6s" group sinks min mean max spread late depth]
foreach group $group_order {
  set count [llength $late_of($group)]
  if {$count == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$early_of($group)]
  set high [tcl::mathfunc::max {*}$late_of($group)]
  puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6.2f" $group $count $low [mean $late_of($group)] \
    $high [expr {$high - $low}] [expr {$high - [tcl::mathfunc::min {*}$late_of($group)]}] [mean $depth_of($group)]]
}
puts $report ""

puts $report "## Mean late insertion delay by tree level (ps)"
puts $report ""
puts $report [format "%-12s %8s %8s %8s %8s %8s %8s %8s" group {*}$level_order total]
foreach group $group_order {
  set count [llength $late_of($group)]
  if {$count == 0} {
    continue
  }
  set row {}
  foreach level $level_order {
    lappend row [expr {$share_of($group,$level) / $count}]
  }
  puts $report [format "%-12s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group {*}$row [tcl::mathop::+ {*}$row]]
}
puts $report ""

# Gates are listed with their copies. The offset is the mean distance from a
# copy to the centroid of its own sinks, and the extent that of all sinks.
foreach name [array names gate_sinks] {
  lappend copies($copy_of($name)) $name
}
puts $report "## Clock gates with their copies (ps, um)"
puts $report ""
puts $report [format "%-40s %6s %5s %7s %7s %7s %7s %7s %7s %7s" gate copies sinks offset width height \
  "clk min" "clk max" min max]
foreach gate [lsort -dictionary [array names copies]] {
  set offsets {}
  set items {}
  set clocks {}
  foreach name $copies($gate) {
    set inst [get_cells $name]
    lassign [center_of $inst] gate_x gate_y
    set xs [lmap item $gate_sinks($name) {lindex $item 1 0}]
    set ys [lmap item $gate_sinks($name) {lindex $item 1 1}]
    lappend offsets [expr {hypot([mean $xs] - $gate_x, [mean $ys] - $gate_y)}]
    lappend clocks [late [get_pins -of_objects $inst -filter "name==CLK"]]
    set items [concat $items $gate_sinks($name)]
  }
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  set sinks [lmap item $items {lindex $item 0}]
  puts $report [format "%-40s %6d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $gate [llength $copies($gate)] \
    [llength $sinks] [mean $offsets] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] \
    [tcl::mathfunc::min {*}[lmap pin $sinks {early $pin}]] [tcl::mathfunc::max {*}[lmap pin $sinks {late $pin}]]]
}
close $report
puts "wrote $reports_dir/${stage_input}_clock_groups_$corner.rpt"
