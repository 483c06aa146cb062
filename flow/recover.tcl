# ============================================================================
# recover.tcl
# Power recovery on the routed database
# ============================================================================

set stage_input 11_drt
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] long_nets.tcl]
keep_long_nets_up
set firm_before [firm_places]
set start [clock seconds]
set extraction_rules $platform_dir/rcx_patterns.rules

# Names as patterns of the timer, brackets escaped
proc exact {names} {
  return [lmap name $names {string map {[ \\[ ] \\] * \\* ? \\?} $name}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Master and place of every cell
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Legalizes the cells that changed master or are new since the states were
# taken, with every other cell locked, and routes again each net of a cell
# that moved, changed width or is new, and each net left without wires. A
# cell of the same width keeps its pins where they were, so a change of
# threshold alone needs no new wires. Returns the count of nets routed.
proc place_and_route {states} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set db [ord::get_db]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name]} {
      lassign [dict get $states $name] master place
      if {[$inst getLocation] eq $place && [[$inst getMaster] getWidth] == [[$db findMaster $master] getWidth]} {
        continue
      }
    }
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  route_detail
  global_route -start_incremental
  return [dict size $touched]
}

# Detailed route of the nets without wires, with up to three rounds of
# antenna bridges, as the ECO route does. Where the router leaves
# violations among the old wires, the signal nets that it names lose their
# wires and are routed again, twice at most. Sets route_violations.
proc route_detail {} {
  global block reports_dir min_routing_layer max_routing_layer drt_end_iterations
  set report $reports_dir/11_recover_drc.rpt
  detailed_route -output_drc $report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $drt_end_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  set retry 0
  while {$violations > 0 && [incr retry] <= 2} {
    set stream [open $report]
    set names [regexp -all -inline {net:(\S+)} [read $stream]]
    close $stream
    set nets [dict create]
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
    puts "route retry $retry: $violations violations, [dict size $nets] nets routed again"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -droute_end_iter $drt_end_iterations -verbose 1
    set violations [detailed_route_num_drvs]
  }
  set antennas [check_antennas -report_file $reports_dir/11_recover_antenna.rpt]
  set round 0
  while {$antennas > 0 && $violations == 0 && [incr round] <= 3} {
    puts "antenna round $round: $antennas violations"
    repair_antennas -jumper_only
    detailed_route -output_drc $report \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
      -droute_end_iter $drt_end_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports_dir/11_recover_antenna.rpt]
  }
  set ::route_violations [list $violations $antennas]
}

proc changed_cells {states} {
  global block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] || [lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}

proc print_slacks {label} {
  foreach line [scene_slacks] {
    puts [format "%-10s %s" $label $line]
  }
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules -for_timing
set report [open $reports_dir/11_recover_before.rpt w]
puts $report [join [scene_slacks] \n]
close $report
print_slacks routed
set routed [cell_states]

# ----------------------------------------------------------------------------
# Cells that stay
# ----------------------------------------------------------------------------

# The clock trees, the scan enable tree and the port buffers keep their
# cells and sizes. Func timing holds scan_en constant and integration reads
# the port cells, so neither is judged here. Registers are free to change.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {([$iterm isOutputSignal] && ([$net getSigType] eq "CLOCK" || [string match scan_en* [$net getName]]))
        || [llength [$net getBTerms]] > 0} {
      lappend held [$inst getName]
      break
    }
  }
}

# Cells on the paths from the input ports and to the output ports keep
# their sizes too. The stage times the 1.2 GHz grade alone, and a port
# budget does not grow with the period as a register path does, so a port
# path with slack to spare at 833.3 ps can be the worst at 937.5 ps.
set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
  [get_fanin -to [all_outputs] -only_cells]]
set fixed [lsort -unique $held]
set sized {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {$name ne ""} {
    lappend held [[$block findInst $name] getName]
    lappend sized [[$block findInst $name] getName]
  }
}
set held [lsort -unique $held]
set_dont_touch [get_cells [exact $held]]
puts "cells held: [llength $held]"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Buffers with slack on both sides
# ----------------------------------------------------------------------------

# The timer sees a joined net without wires until it is routed again, so
# only buffers whose joined net would be short are taken out. Candidates of
# one round share no net, so that no two of them stand in a chain or under
# one driver. A buffer is put back when its driver or loads fell under the
# margins without it, or a slew or load limit broke.
proc buffer_state {inst} {
  global dbu
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
    }
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getName]
    }
  }
  lassign [$inst getLocation] x y
  return [list $driver $loads [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Half perimeter of the pins that the net would join without the buffer,
# in microns
proc merged_reach {input output} {
  global dbu
  set xs {}
  set ys {}
  foreach net [list $input $output] {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc limits_broken {driver} {
  set net [get_property [get_pins [exact [list $driver]]] net]
  with_output_to_variable text {
    report_check_types -net $net -max_slew -max_capacitance -max_fanout -violators }
  return [regexp {VIOLATED} $text]
}

# Rounds of removal
set unbuffered 0
set put_back 0
set refused {}
foreach round {1 2} {
  set batch {}
  set used [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || $name in $refused} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"
        || [dict exists $used [$input getName]] || [dict exists $used [$output getName]]} {
      continue
    }
    lassign [buffer_state $inst] driver loads
    if {$driver eq "" || [llength $loads] == 0 || [merged_reach $input $output] > $recover_unbuffer_reach} {
      continue
    }
    if {[get_property [get_pins [exact [list $driver]]] slack_max] > $recover_unbuffer_setup
        && [get_property [get_pins [exact [list [[$inst findITerm Y] getName]]]] slack_min] > $recover_unbuffer_hold} {
      dict set batch $name [buffer_state $inst]
      dict set used [$input getName] 1
      dict set used [$output getName] 1
    }
  }
  if {[dict size $batch] == 0} {
    break
  }

  # Buffers under a constraint are refused, and stay.
  remove_buffers [get_cells [exact [dict keys $batch]]]
  dict for {name state} $batch {
    if {[$block findInst $name] ne "NULL"} {
      lappend refused $name
      dict unset batch $name
    }
  }

  # Margins without the buffer
  set failed {}
  dict for {name state} $batch {
    lassign $state driver loads
    set setup [get_property [get_pins [exact [list $driver]]] slack_max]
    set hold [tcl::mathfunc::min {*}[lmap load $loads {get_property [get_pins [exact [list $load]]] slack_min}]]
    if {$setup < $recover_unbuffer_setup || $hold < $recover_unbuffer_hold || [limits_broken $driver]} {
      lappend failed $name
    }
  }
  foreach name $failed {
    lassign [dict get $batch $name] driver loads master x y
    insert_buffer -buffer_cell $master -load_pins [get_pins [exact $loads]] -location [list $x $y] \
      -buffer_name $name
    lappend refused $name
  }
  incr unbuffered [expr {[dict size $batch] - [llength $failed]}]
  incr put_back [llength $failed]
  puts "unbuffer round $round: [dict size $batch] buffers taken out, [llength $failed] put back"
}
puts "buffers removed: $unbuffered, $put_back put back"

# ----------------------------------------------------------------------------
# Hold buffers beyond their need
# ----------------------------------------------------------------------------

# Hold repair before routing can price a path for more delay than its
# extracted wires need, and its buffers then stand in a setup path. At the
# ingress queue they sit on the data input of each entry, behind the
# s_axis_tvalid select (run 59: four at u_ingress.data_q[808]/D, which kept
# 77.6 ps of hold slack at FF after routing with the path 18.2 ps from
# setup). A buffer on a path with less setup slack than the round above
# asks for is taken out where its loads keep the hold margin without it,
# in func and in shift, and their setup gets no worse. Port paths are
# included, since taking a buffer out only shortens them.
proc hold_slack {pins} {
  set slack {}
  foreach mode {func shift} {
    set_mode $mode
    foreach pin $pins {
      lappend slack [get_property [get_pins [exact [list $pin]]] slack_min]
    }
  }
  set_mode func
  return [tcl::mathfunc::min {*}$slack]
}

proc setup_slack {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins [exact [list $pin]]] slack_max}]]
}

set port_set [dict create]
foreach name $held {
  dict set port_set $name 1
}
set hold_unbuffered 0
set hold_put_back 0
foreach round {1 2 3 4} {
  set batch {}
  set used [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || $name in $refused} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0
        || [llength [$output getBTerms]] > 0 || [$output getSigType] eq "CLOCK"
        || [string match scan_en* [$output getName]]
        || [dict exists $used [$input getName]] || [dict exists $used [$output getName]]} {
      continue
    }
    lassign [buffer_state $inst] driver loads
    if {$driver eq "" || [llength $loads] == 0 || [merged_reach $input $output] > $recover_unbuffer_reach} {
      continue
    }
    if {[get_property [get_pins [exact [list $driver]]] slack_max] <= $recover_unbuffer_setup
        && [hold_slack [list [[$inst findITerm Y] getName]]] > $recover_unbuffer_hold} {
      dict set batch $name [concat [buffer_state $inst] [setup_slack $loads]]
      dict set used [$input getName] 1
      dict set used [$output getName] 1
    }
  }
  if {[dict size $batch] == 0} {
    break
  }

  set port_names [lmap name [dict keys $batch] {expr {[dict exists $port_set $name] ? $name : [continue]}}]
  if {[llength $port_names] > 0} {
    unset_dont_touch [get_cells [exact $port_names]]
  }
  remove_buffers [get_cells [exact [dict keys $batch]]]
  dict for {name state} $batch {
    if {[$block findInst $name] ne "NULL"} {
      lappend refused $name
      dict unset batch $name
    }
  }

  set failed {}
  dict for {name state} $batch {
    lassign $state driver loads master x y setup_before
    if {[hold_slack $loads] < $recover_unbuffer_hold || [setup_slack $loads] < $setup_before
        || [limits_broken $driver]} {
      lappend failed $name
    }
  }
  foreach name $failed {
    lassign [dict get $batch $name] driver loads master x y
    insert_buffer -buffer_cell $master -load_pins [get_pins [exact $loads]] -location [list $x $y] \
      -buffer_name $name
    lappend refused $name
  }
  set kept [lmap name $port_names {expr {$name in $failed ? $name : [continue]}}]
  set kept [lmap name $kept {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells [exact $kept]]
  }
  incr hold_unbuffered [expr {[dict size $batch] - [llength $failed]}]
  incr hold_put_back [llength $failed]
  puts "hold buffer round $round: [dict size $batch] buffers taken out, [llength $failed] put back"
}
puts "hold buffers removed: $hold_unbuffered, $hold_put_back put back"
set held [lmap name $held {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]

# Wires of the joined nets
set nets_routed [place_and_route $routed]
extract_parasitics -ext_model_file $extraction_rules -for_timing
print_slacks unbuffered
puts "unbuffered and routed: $nets_routed nets, [expr {[clock seconds] - $start}] s into the stage"

# Each routed step's database is kept, so that the step can be estimated
# and timed by itself.
write_db $results_dir/11_recover_unbuffered.odb

# ----------------------------------------------------------------------------
# Sizes and thresholds
# ----------------------------------------------------------------------------

# Cells on paths with setup slack to spare take smaller sizes or slower
# thresholds. The recovery is kept whole or taken back whole, and it is
# taken back when it ends a little under its margin, so the margins are
# tried in turn until one keeps it.
set unbuffered_states [cell_states]
set recovered_margin none
foreach margin $recover_setup_margins {
  repair_timing -recover_power 100 -setup_margin $margin
  if {[changed_cells $unbuffered_states] > 0} {
    set recovered_margin $margin
    break
  }
}
puts "sizes and thresholds recovered at a setup margin of $recovered_margin ps"
print_slacks recovered
repair_timing -hold -hold_margin $recover_hold_margin

# Wires of the changed cells
incr nets_routed [place_and_route $unbuffered_states]
extract_parasitics -ext_model_file $extraction_rules -for_timing
print_slacks resized
puts "resized and routed: [expr {[clock seconds] - $start}] s into the stage"
write_db $results_dir/11_recover_resized.odb

# ----------------------------------------------------------------------------
# Setup after the new wires
# ----------------------------------------------------------------------------

# The new wires of resized cells can take tens of ps from paths that the
# recovery left near its margin. Those are sized up again on the extracted
# wires. This repair only sizes cells up, moves them to a faster threshold
# or buffers a long net, which serves both grades, so the cells of the port
# paths are free for it (run 60: the egress output m_axis_tdata[67] ended
# 28.6 ps from setup behind a held SDFHx1 and two LVT buffers), and it may
# buffer (run 62: lane products 33.6 ps from setup behind a 23.5 fF net
# with a 158 ps slew). The clock, scan enable and port buffers stay as they
# are.
if {[worst_slack -max -scene slow] < $recover_setup_floor} {
  set resized_states [cell_states]
  set sized [lmap name $sized {expr {[$block findInst $name] ne "NULL" && $name ni $fixed ? $name : [continue]}}]
  unset_dont_touch [get_cells [exact $sized]]
  repair_timing -setup -setup_margin $recover_repair_margin -skip_gate_cloning
  set_dont_touch [get_cells [exact $sized]]
  repair_timing -hold -hold_margin $recover_hold_margin
  incr nets_routed [place_and_route $resized_states]
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  print_slacks repaired
}

global_route -end_incremental -allow_congestion
check_firm_places $firm_before
unset_dont_touch [get_cells [exact $held]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 11_recover

save_stage 11_recover

# Counts against the routed stage
set removed 0
set resized 0
set swapped 0
dict for {name state} $routed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  set master [lindex $state 0]
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_(R|L|SL)$} $now {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $routed] + $removed}]
lassign $::route_violations violations antennas

set report [open $reports_dir/11_recover_counts.rpt w]
foreach line [list "buffers removed    $unbuffered" "buffers put back   $put_back" \
    "hold buffers out   $hold_unbuffered" "hold buffers back  $hold_put_back" "cells removed      $removed" \
    "cells resized      $resized" "threshold swaps    $swapped" "cells added        $added" \
    "nets routed again  $nets_routed" "setup margin       $recovered_margin" "router violations  $violations" \
    "antenna violations $antennas" "stage time         [expr {[clock seconds] - $start}] s"] {
  puts $line
  puts $report $line
}
close $report
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $reports_dir/11_recover_drc.rpt"
}
