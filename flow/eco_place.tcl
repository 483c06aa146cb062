# ============================================================================
# eco_place.tcl
# ECO netlist change, placement and global route
# ============================================================================

set stage_input eco_0_start
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $::env(ECO_CELLS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Places and states of the released cells
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Cells that drive nothing already, so that the sweep leaves them
proc dead_cells {} {
  global block tap_master
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getName] eq $tap_master
        || [string match FILLER* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}
set dead_before [lmap inst [dead_cells] {$inst getName}]
puts "cells without load before the ECO: [llength $dead_before]"

# ----------------------------------------------------------------------------
# Fill out, incremental global route from the released routes
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# New nets are created on first use, under their names in the cell list.
set leaf_nets [dict create]
foreach entry $eco_leaves {
  lassign $entry name cell pin
  set iterm [[$block findInst $cell] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  dict set leaf_nets $name $net
}

proc eco_net {name} {
  global block leaf_nets
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set db [ord::get_db]
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  if {[$block findInst $name] ne "NULL"} {
    error "ECO cell $name is in the released database already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# Changed registers take the new cones
foreach entry $eco_endpoints {
  lassign $entry cell pin net_name
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    touch $old
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}
puts "ECO cells added: [llength $added], register pins reconnected: [llength $eco_endpoints]"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Gates of the old cones now drive nothing. They go, round by round, and
# the nets that fed them are routed again.
set removed_report [open $reports_dir/eco_removed.rpt w]
puts $removed_report "# cell master reason"
set removed 0
while {1} {
  set sweep {}
  foreach inst [dead_cells] {
    if {[lsearch -exact $dead_before [$inst getName]] < 0} {
      lappend sweep $inst
    }
  }
  if {[llength $sweep] == 0} {
    break
  }
  foreach inst $sweep {
    puts $removed_report "[$inst getName] [[$inst getMaster] getName] drives nothing after the ECO"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
close $removed_report

# Nets left without pins
set empty 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "ECO cells removed: $removed, nets removed: $empty"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, and a
# few rounds of averaging pull chains of new cells between their ends.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set points [dict create]
foreach round {0 1 2 3 4 5 6 7 8 9 10 11} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new [$other_inst getName]]} {
          if {$round == 0 || ![dict exists $points [$other_inst getName]]} {
            continue
          }
          lassign [dict get $points [$other_inst getName]] x y
        } else {
          lassign [pin_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set points [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $points [$inst getName]]} {
    error "ECO cell [$inst getName] connects to no placed cell"
  }
  lassign [dict get $points [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Released cells are locked, so that only the new ones are legalized.
proc lock_released {} {
  global block released
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_locks {} {
  global block released
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $released [$inst getName]] 1]
    }
  }
}
lock_released
detailed_placement
release_locks
check_placement -verbose

set far 0.0
foreach inst $added {
  lassign [dict get $points [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set far [expr {max($far, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "ECO cells legalized, farthest %.1f um from its start" $far]

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "nets routed again: [dict size $touched]"

# ----------------------------------------------------------------------------
# Repair of the change
# ----------------------------------------------------------------------------

# The copied cones keep the sizes that synthesis gave them, and the word
# selects of the SKEW read fan out to every bit. Repair may buffer and size
# only the new cells and the nets that the ECO touched. Released cells and
# every other net are held with dont_touch while it runs.
estimate_parasitics -global_routing
set report [open $reports_dir/eco_place_before_repair.rpt w]
puts $report [join [scene_slacks] \n]
close $report

# Names as patterns of the timer, brackets escaped
proc exact {names} {
  return [lmap name $names {string map {[ \\[ ] \\] * \\* ? \\?} $name}]
}
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [exact [lmap inst $added {$inst getName}]]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [exact [dict keys $touched]]]
set cells_before [llength [$block getInsts]]

# Released cells stay locked through repair. The layout tool's own options
# in ECO_REPAIR_OPTIONS keep its repair from moving cells or rebuilding
# logic, so that no released cell changes.
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : {}}]
lock_released
global_route -start_incremental
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
set_mode func
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp -skip_gate_cloning {*}$repair_options
repair_timing -hold -hold_margin $grt_hold_margin {*}$repair_options
detailed_placement
release_locks
check_placement -verbose

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}
global_route -end_incremental -allow_congestion
puts "repair cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
puts "nets routed again after repair: [dict size $touched]"

# ----------------------------------------------------------------------------
# Timing of the change
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $reports_dir/eco_place_timing.rpt w]
puts $report [join [scene_slacks] \n]
foreach scene {slow fast} {
  with_output_to_variable text {
    report_checks -path_delay min_max -to [get_pins {u_regs.response_*/D}] -scenes $scene -digits 1 }
  puts $report $text
}
close $report
foreach line [scene_slacks] {
  puts $line
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set moved 0
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getLocation] ne [lindex $state 0]} {
    if {[incr moved] <= 10} {
      puts "released cell $name moved"
    }
  }
}
if {$moved > 0} {
  error "$moved released cells moved"
}
puts "released cells moved: 0"

set stream [open $results_dir/eco_touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
save_stage eco_1_place
