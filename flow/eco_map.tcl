# ============================================================================
# eco_map.tcl
# Counter clear change mapped onto spare cells
# ============================================================================

set stage_input eco_0_start
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

set nets_file   $results_dir/eco_1_map_nets.txt
set spares_file $::env(ECO_SPARES)
set plan_only   [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc stop {message} {
  error "eco map: $message"
}

# Register instance by its RTL name, which synthesis keeps with a suffix
proc register_inst {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set instance_name [plain [$inst getName]]
    if {$instance_name eq $name || [string first "$name\$" $instance_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] instances of register $name, 1 expected"
  }
  return [lindex $found 0]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc output_net {inst} {
  foreach iterm [output_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  global clock_gate_cells
  foreach pattern $clock_gate_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [is_clock_gate $inst] || [$master isBlock]}]
}

# Function of a gate master, for example NOR2 of NOR2x1_ASAP7_75t_SL
proc gate_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> function]} {
    stop "no function in master name $master_name"
  }
  return $function
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------

# A source's net carries the register's value, or its complement on QN.
proc register_source {name} {
  set inst [register_inst $name]
  set outputs {}
  foreach iterm [output_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    stop "register $name drives [llength $outputs] nets, 1 expected"
  }
  set iterm [lindex $outputs 0]
  set inverted [expr {[[$iterm getMTerm] getName] eq "QN"}]
  return [list inst $inst net [[$iterm getNet] getName] polarity $inverted]
}

set pending_source [register_source $eco_pending_register]
set select_sources {}
foreach bit $eco_select_bits {
  dict set select_sources $bit [register_source [format $eco_select_register $bit]]
}
set clear_bit [lindex $eco_select_bits 0]
set pending_net [dict get $pending_source net]
set clear_net   [dict get $select_sources $clear_bit net]
set pending_inst_name [[dict get $pending_source inst] getName]
puts "pending register [plain $pending_inst_name] on net $pending_net"
puts "clear bit register [plain [[dict get $select_sources $clear_bit inst] getName]] on net $clear_net"

# ----------------------------------------------------------------------------
# Cone and groups
# ----------------------------------------------------------------------------

# A sink belongs to counter n when it is a register or clock gate of that
# counter, to the pending group when it is the pending register's D, and to
# the rest otherwise. Scan pins keep their nets.
proc clock_gate_counter {inst} {
  global eco_counter_pattern
  set counters {}
  set front [list [output_net $inst]]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp $eco_counter_pattern [plain [$sink getName]] -> counter]} {
        lappend counters $counter
      } elseif {![is_storage $sink] && [llength [output_iterms $sink]] == 1} {
        lappend front [output_net $sink]
      }
    }
  }
  return [lsort -unique $counters]
}

proc sink_group {iterm} {
  global eco_counter_pattern pending_inst_name
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin in {SI SE}} {
    return rest
  }
  if {[$inst getName] eq $pending_inst_name} {
    return [expr {$pin eq "D" ? "pending" : "rest"}]
  }
  if {[regexp $eco_counter_pattern [plain [$inst getName]] -> counter]} {
    return counter$counter
  }
  if {[is_clock_gate $inst]} {
    set counters [clock_gate_counter $inst]
    if {[llength $counters] > 1} {
      stop "clock gate [$inst getName] clocks counters $counters"
    }
    if {[llength $counters] == 1} {
      return counter[lindex $counters 0]
    }
  }
  return rest
}

set cone {}
set cone_driver [dict create]
set front [list $pending_net $clear_net]
while {[llength $front]} {
  set net [$block findNet [lindex $front 0]]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_storage $inst] || [dict exists $cone_driver [$inst getName]]} {
      continue
    }
    if {[llength [output_iterms $inst]] != 1} {
      stop "gate [$inst getName] in the cone has [llength [output_iterms $inst]] outputs"
    }
    dict set cone_driver [$inst getName] [[output_net $inst] getName]
    lappend cone [$inst getName]
    lappend front [[output_net $inst] getName]
  }
  if {[llength $cone] > $eco_cone_limit} {
    stop "the cone of the clear terms passes $eco_cone_limit gates"
  }
}
set cone_net [dict create]
dict for {name net} $cone_driver {
  dict set cone_net $net $name
}

# Groups that each gate reaches, from the sinks back
array set reach {}
proc gate_reach {name} {
  global reach block cone_driver
  if {[info exists reach($name)]} {
    return $reach($name)
  }
  set groups {}
  set net [$block findNet [dict get $cone_driver $name]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[dict exists $cone_driver [$sink getName]]} {
      set groups [concat $groups [gate_reach [$sink getName]]]
    } else {
      lappend groups [sink_group $iterm]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend groups rest
  }
  set reach($name) [lsort -unique $groups]
  return $reach($name)
}

set reached {}
foreach name $cone {
  set reached [concat $reached [gate_reach $name]]
}
set reached [lsort -unique $reached]
set counter_groups {}
foreach counter $eco_counters {
  lappend counter_groups counter$counter
}
foreach group [concat $counter_groups pending] {
  if {$group ni $reached} {
    stop "the cone of the clear terms does not reach $group"
  }
}

# Topological order, sources first
set order {}
array set visited {}
proc visit {name} {
  global visited order block cone_driver
  if {[info exists visited($name)]} {
    return
  }
  set visited($name) 1
  foreach iterm [[$block findNet [dict get $cone_driver $name]] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [dict exists $cone_driver [$sink getName]]} {
      visit [$sink getName]
    }
  }
  set order [linsert $order 0 $name]
}
foreach name $cone {
  visit $name
}

set shared 0
foreach name $order {
  if {[llength $reach($name)] > 1} {
    incr shared
  }
}
puts "cone: [llength $cone] gates, $shared reach more than one group"

set sum_x 0
set sum_y 0
foreach name $cone {
  lassign [center [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set eco_center [list [expr {$sum_x / [llength $cone]}] [expr {$sum_y / [llength $cone]}]]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# A spare is free while its output is open and its inputs are on a tie net.
set free [dict create]
set spare_place [dict create]
set spare_cluster [dict create]
set cluster_spares [dict create]
# Spares that an earlier route could not reach are left out.
set avoided {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set handle [open $::env(ECO_AVOID)]
  set avoided [split [string trim [read $handle]] "\n"]
  close $handle
}
set spare_handle [open $spares_file]
while {[gets $spare_handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master cluster region x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "spare $name of $spares_file is not in the layout"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    stop "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {[is_storage $inst] || [output_net $inst] ne "NULL" || $name in $avoided} {
    continue
  }
  dict set spare_place $name [center $inst]
  dict set spare_cluster $name $cluster
  dict lappend cluster_spares $cluster $name
}
close $spare_handle

# Only clusters whose centre lies within the reach of the cone's centre
# serve, so that no new path leaves the counters' area for a far cluster.
set clusters_used {}
dict for {cluster names} $cluster_spares {
  lassign [mean_place [lmap name $names {dict get $spare_place $name}]] x y
  set distance [expr {(abs($x - [lindex $eco_center 0]) + abs($y - [lindex $eco_center 1])) / double($dbu)}]
  if {$distance <= $eco_cluster_reach} {
    lappend clusters_used [format "%s %.1f um" $cluster $distance]
    foreach name $names {
      dict lappend free [gate_function [[[$block findInst $name] getMaster] getName]] $name
    }
  }
}
puts "clusters within $eco_cluster_reach um of the cone: [join $clusters_used {, }]"

# Weight of each function in the choice between De Morgan forms, from how
# many free spares of the serving clusters can take it less the cells of
# that function already planned
set function_supply [dict create]
dict for {function serving} $eco_function_cells {
  set count 0
  foreach {native pins} $serving {
    if {[dict exists $free $native]} {
      incr count [llength [dict get $free $native]]
    }
  }
  dict set function_supply $function $count
}
set function_demand [dict create]
proc function_weight {function} {
  global function_supply function_demand
  set left [expr {[dict get $function_supply $function]
    - ([dict exists $function_demand $function] ? [dict get $function_demand $function] : 0)}]
  return [expr {$left > 0 ? 1.0 + 6.0 / $left : 100.0}]
}
if {[dict size $free] == 0} {
  stop "no free spare gate within reach in $spares_file"
}
puts "function supply: $function_supply"

# ----------------------------------------------------------------------------
# Versions of the cone
# ----------------------------------------------------------------------------

# Each gate keeps its cell for one group: the rest if it reaches them, else
# the group that keeps the cell of a gate driving it, so that chains of
# buffers stay whole, else the group with most sinks on its net. The other
# groups get the gate's function as a signal: buffers and inverters fold
# into it, two-input gates become AND or OR of their inputs, and anything
# else becomes a copy.
proc sink_count {name group} {
  global block cone_driver reach
  set count 0
  foreach iterm [[$block findNet [dict get $cone_driver $name]] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[dict exists $cone_driver [$sink getName]]} {
      if {$group in $reach([$sink getName])} {
        incr count
      }
    } elseif {[sink_group $iterm] eq $group} {
      incr count
    }
  }
  return $count
}

proc input_nets {name} {
  global block
  set inputs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $inputs
}

# Source nets whose signal the change alters, by group: the counters take
# the pending register masked by their select, and the pending register's
# D takes the OR of every clear bit. The counters keep bit 1's clear in the
# write's own cycle as it is.
set changed_sources [dict create pending [list $clear_net]]
foreach counter $eco_counters {
  dict set changed_sources counter$counter [list $pending_net]
}

# A gate changes in a group when one of its inputs does there. Where it does
# not, its own net serves that group unchanged.
array set changed {}
foreach name $order {
  foreach group $reach($name) {
    set changed($name,$group) 0
    if {$group eq "rest"} {
      continue
    }
    foreach {pin net} [input_nets $name] {
      if {($net in [dict get $changed_sources $group])
          || ([dict exists $cone_net $net] && $changed([dict get $cone_net $net],$group))} {
        set changed($name,$group) 1
      }
    }
  }
}

proc unchanged_groups {name} {
  global reach changed
  set groups {}
  foreach group $reach($name) {
    if {!$changed($name,$group)} {
      lappend groups $group
    }
  }
  return $groups
}

set owner [dict create]
foreach name $order {
  if {[llength [unchanged_groups $name]]} {
    dict set owner $name rest
    continue
  }
  set best {}
  foreach {pin net} [input_nets $name] {
    if {[dict exists $cone_net $net]} {
      set driver_owner [dict get $owner [dict get $cone_net $net]]
      if {$driver_owner in $reach($name)} {
        set best $driver_owner
        break
      }
    }
  }
  set best_count -1
  foreach group [expr {$best eq "" ? $reach($name) : {}}] {
    set count [sink_count $name $group]
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  dict set owner $name $best
}

# Signals are {net NAME polarity P} for a net carrying the value XOR P, or
# {gate ID} for a two-input gate that is placed once its polarity is asked
# for, or {not SIGNAL}.
set gates [dict create]
set gate_count 0
set cells {}
set inverters [dict create]
set new_net_count 0

set new_nets [dict create]
proc new_net_name {} {
  global new_net_count new_nets
  incr new_net_count
  dict set new_nets eco_net_$new_net_count 1
  return eco_net_$new_net_count
}

proc new_cell {function inputs} {
  global cells function_demand cell_group
  dict incr function_demand $function
  set output [new_net_name]
  lappend cells [list function $function inputs $inputs output $output group $cell_group]
  return $output
}
set cell_group ""


proc make_gate {op first second} {
  global gates gate_count
  incr gate_count
  dict set gates $gate_count [dict create op $op inputs [list $first $second] net {} polarity {}]
  return [list gate $gate_count]
}

proc invert {signal} {
  if {[lindex $signal 0] eq "net"} {
    return [list net [dict get $signal net] polarity [expr {1 - [dict get $signal polarity]}]]
  }
  if {[lindex $signal 0] eq "not"} {
    return [lindex $signal 1]
  }
  return [list not $signal]
}

# Extra inverters that asking for a signal at this polarity would take
proc ask_cost {signal polarity} {
  global gates
  switch [lindex $signal 0] {
    net {
      global new_nets
      set relative [expr {$polarity ^ [dict get $signal polarity]}]
      if {[dict exists $new_nets [dict get $signal net]]} {
        return $relative
      }
      if {[low_equivalent [dict get $signal net] $relative] ne ""} {
        return 0
      }
      if {[low_equivalent [dict get $signal net] [expr {1 - $relative}]] ne ""} {
        return 1
      }
      return [expr {$relative ? 1.5 : 0.5}]
    }
    not {
      return [ask_cost [lindex $signal 1] [expr {1 - $polarity}]]
    }
    gate {
      set gate [dict get $gates [lindex $signal 1]]
      if {[dict get $gate net] eq "" || [dict get $gate polarity] == $polarity} {
        return 0
      }
      return 1
    }
  }
}

proc inverted_net {net} {
  global inverters
  if {![dict exists $inverters $net]} {
    dict set inverters $net [new_cell INV [list A $net]]
  }
  return [dict get $inverters $net]
}

# Highest routing layer of a net's wiring, 0 without wiring
proc top_layer {net} {
  global top_layers
  set name [$net getName]
  if {[dict exists $top_layers $name]} {
    return [dict get $top_layers $name]
  }
  set top 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        set top [$layer getRoutingLevel]
      }
    }
  }
  dict set top_layers $name $top
  return $top
}
set top_layers [dict create]
set eco_top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# Nets that carry the same signal through buffers and inverters, as
# {net polarity} with the polarity against the given net. Nets of cone gates
# that change function are left out.
proc single_input_function {inst} {
  if {[is_storage $inst]} {
    return ""
  }
  set function [gate_function [[$inst getMaster] getName]]
  return [expr {$function in {BUF INV} ? $function : ""}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc changes_function {inst} {
  global owner
  return [expr {[dict exists $owner [$inst getName]] && [dict get $owner [$inst getName]] ne "rest"}]
}

proc equivalent_nets {name} {
  global block eco_cone_limit
  set net [$block findNet $name]
  set polarity 0
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [single_input_function $driver] eq "" || [changes_function $driver]} {
      break
    }
    set input [lindex [input_nets [$driver getName]] 1]
    if {[single_input_function $driver] eq "INV"} {
      set polarity [expr {1 - $polarity}]
    }
    set net [$block findNet $input]
  }
  set found [dict create [$net getName] $polarity]
  set front [list [$net getName]]
  while {[llength $front] && [dict size $found] < $eco_cone_limit} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [[$block findNet $current] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [single_input_function $sink] eq "" || [changes_function $sink]} {
        continue
      }
      set output [[output_net $sink] getName]
      if {[dict exists $found $output]} {
        continue
      }
      set flip [expr {[single_input_function $sink] eq "INV" ? 1 : 0}]
      dict set found $output [expr {[dict get $found $current] ^ $flip}]
      lappend front $output
    }
  }
  set relative [dict get $found $name]
  set result {}
  dict for {other other_polarity} $found {
    lappend result [list $other [expr {$other_polarity ^ $relative}]]
  }
  return $result
}

# A new pin on a net lets the route lay that net again on M2 to M4 alone, so
# a net with wiring above them is replaced by an equivalent net without,
# the one whose driver stands nearest the change, where there is one.
proc usable_net {name relative} {
  global new_nets
  if {[dict exists $new_nets $name]} {
    return [expr {$relative ? [inverted_net $name] : $name}]
  }
  set found [low_equivalent $name $relative]
  if {$found ne ""} {
    return $found
  }
  set found [low_equivalent $name [expr {1 - $relative}]]
  if {$found ne ""} {
    return [inverted_net $found]
  }
  return [expr {$relative ? [inverted_net $name] : $name}]
}

# Nets that only reach scan inputs carry hold buffers of the chains.
proc functional_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {SI SE}} {
      return 1
    }
  }
  return 0
}

# Equivalent net at the relative polarity whose wiring stays on the route's
# layers, or none
proc low_equivalent {name relative} {
  global block eco_top_level eco_center
  set net [$block findNet $name]
  if {$relative == 0 && [top_layer $net] <= $eco_top_level} {
    return $name
  }
  set best {}
  set best_distance Inf
  foreach candidate [equivalent_nets $name] {
    lassign $candidate other other_polarity
    set other_net [$block findNet $other]
    if {$other_polarity != $relative || [top_layer $other_net] > $eco_top_level} {
      continue
    }
    set driver [driver_inst $other_net]
    if {$driver eq "NULL" || [llength [$other_net getBTerms]] || ![functional_sinks $other_net]} {
      continue
    }
    lassign [center $driver] x y
    set distance [expr {abs($x - [lindex $eco_center 0]) + abs($y - [lindex $eco_center 1])}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Net that carries the signal's value XOR polarity
proc ask {signal polarity} {
  global gates
  switch [lindex $signal 0] {
    net {
      return [usable_net [dict get $signal net] [expr {$polarity ^ [dict get $signal polarity]}]]
    }
    not {
      return [ask [lindex $signal 1] [expr {1 - $polarity}]]
    }
    gate {
      set id [lindex $signal 1]
      set gate [dict get $gates $id]
      if {[dict get $gate net] eq ""} {
        place_gate $id $polarity
        set gate [dict get $gates $id]
      }
      if {[dict get $gate polarity] == $polarity} {
        return [dict get $gate net]
      }
      return [inverted_net [dict get $gate net]]
    }
  }
}

# AND or OR of two inputs. Inputs come true or complemented and the output
# at either polarity, and De Morgan picks the cell: AND of true inputs is
# AND2 (NAND2 complemented), AND of complemented inputs is NOR2 (OR2
# complemented), and OR the other way. Of the four, the one with the least
# weight of cells wins, inverters that the inputs or the output then need
# included, so that the scarce cells of a cluster are spared. A gate that
# takes a released net is on a path through released logic, which is the
# late one, so an inverter on that input or on the output costs a level.
proc released_input {signal} {
  global new_nets
  return [expr {[lindex $signal 0] eq "net" && ![dict exists $new_nets [dict get $signal net]]}]
}

proc place_gate {id polarity} {
  global gates eco_level_cost
  set gate [dict get $gates $id]
  lassign [dict get $gate inputs] first second
  set table {AND,0,0 AND2 AND,0,1 NAND2 AND,1,0 NOR2 AND,1,1 OR2
             OR,0,0 OR2 OR,0,1 NOR2 OR,1,0 NAND2 OR,1,1 AND2}
  set inverter [function_weight INV]
  set best {}
  set best_cost Inf
  foreach input_polarity {0 1} {
    foreach output_polarity [list $polarity [expr {1 - $polarity}]] {
      set function [dict get $table [dict get $gate op],$input_polarity,$output_polarity]
      set cost [expr {$inverter * ([ask_cost $first $input_polarity] + [ask_cost $second $input_polarity]
        + ($output_polarity != $polarity)) + [function_weight $function]}]
      set released 0
      foreach signal [list $first $second] {
        if {[released_input $signal]} {
          incr released
          if {[ask_cost $signal $input_polarity] > 0} {
            set cost [expr {$cost + $eco_level_cost}]
          }
        }
      }
      if {$released && $output_polarity != $polarity} {
        set cost [expr {$cost + $eco_level_cost}]
      }
      if {$cost < $best_cost} {
        set best [list $input_polarity $output_polarity $function]
        set best_cost $cost
      }
    }
  }
  lassign $best input_polarity output_polarity function
  set net [new_cell $function [list A [ask $first $input_polarity] B [ask $second $input_polarity]]]
  dict set gates $id net $net
  dict set gates $id polarity $output_polarity
}

# Source signals of each group. The pending register of counter n is
# replaced by its AND with the OR of bit 1 and the counter's own select bit,
# one AOI21 of the three registers' complements, and the pending register's
# D takes the OR of every clear bit.
proc register_signal {source} {
  return [list net [dict get $source net] polarity [dict get $source polarity]]
}

proc complement_net {source} {
  return [ask [register_signal $source] 1]
}

set source_signal [dict create]
foreach counter $eco_counters {
  set cell_group counter$counter
  set select_source [dict get $select_sources [expr {$clear_bit + 1 + $counter}]]
  set masked [new_cell AOI21 [list A1 [complement_net [dict get $select_sources $clear_bit]] \
    A2 [complement_net $select_source] B [complement_net $pending_source]]]
  set pending [list net $masked polarity 0]
  dict set source_signal counter$counter $pending_net \
    [expr {[dict get $pending_source polarity] ? [invert $pending] : $pending}]
}
set selects {}
foreach bit $eco_select_bits {
  lappend selects [register_signal [dict get $select_sources $bit]]
}
while {[llength $selects] > 1} {
  set next {}
  foreach {first second} $selects {
    lappend next [expr {$second eq "" ? $first : [make_gate OR $first $second]}]
  }
  set selects $next
}
set any_select [lindex $selects 0]
dict set source_signal pending $clear_net \
  [expr {[dict get $select_sources $clear_bit polarity] ? [invert $any_select] : $any_select}]
dict set source_signal pending $pending_net [register_signal $pending_source]

# Signal of a net in a group
proc net_signal {net group} {
  global source_signal cone_net owner versions side_provider
  if {$group eq "rest"} {
    return [list net $net polarity 0]
  }
  if {[dict exists $source_signal $group $net]} {
    return [dict get $source_signal $group $net]
  }
  if {[dict exists $cone_net $net]} {
    return [dict get $versions [dict get $cone_net $net] $group]
  }
  if {[dict exists $side_provider $net]} {
    return [dict get $side_provider $net]
  }
  return [list net $net polarity 0]
}


# A side input whose wiring rises above the route's layers, with no
# equivalent net on them, would be laid again whole if a copy took it. A
# NOR2 or OR2 of the cone that reads it gives it instead: its other input
# goes to the nearest spare tie-low net, so that its net carries the side
# input alone, and every group rebuilds the gate's own function.
set tie_nets {}
set spare_handle [open $spares_file]
while {[gets $spare_handle line] >= 0} {
  if {![string match "#*" $line] && [string match TIELO* [lindex $line 1]]} {
    set tie [$block findInst [lindex $line 0]]
    if {$tie ne "NULL" && [output_net $tie] ne "NULL"} {
      lappend tie_nets [list [[output_net $tie] getName] [center $tie]]
    }
  }
}
close $spare_handle

set side_provider [dict create]
set tie_moves {}
foreach name $order {
  set function [gate_function [[[$block findInst $name] getMaster] getName]]
  if {[dict get $owner $name] eq "rest" || $function ni {NOR2 OR2} || [llength $reach($name)] < 2} {
    continue
  }
  set inputs [input_nets $name]
  foreach {pin net} $inputs {
    if {[dict exists $cone_net $net] || $net in [list $pending_net $clear_net]
        || [dict exists $side_provider $net]} {
      continue
    }
    if {[top_layer [$block findNet $net]] <= $eco_top_level
        || [low_equivalent $net 0] ne "" || [low_equivalent $net 1] ne ""} {
      continue
    }
    lassign [center [$block findInst $name]] x y
    set best {}
    set best_distance Inf
    foreach tie $tie_nets {
      lassign [lindex $tie 1] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$distance < $best_distance} {
        set best [lindex $tie 0]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      break
    }
    foreach {other_pin other_net} $inputs {
      if {$other_pin ne $pin} {
        lappend tie_moves [list $name $other_pin $other_net $best]
      }
    }
    dict set side_provider $net [list net [dict get $cone_driver $name] polarity [expr {$function eq "NOR2"}]]
    dict set owner $name none
    puts "side input $net taken from [plain $name] with [lindex [lindex $tie_moves end] 1] on $best"
    break
  }
}

set versions [dict create]
foreach name $order {
  set function [gate_function [[[$block findInst $name] getMaster] getName]]
  set inputs [input_nets $name]
  foreach group $reach($name) {
    if {$group eq "rest"} {
      continue
    }
    if {[dict get $owner $name] eq $group || !$changed($name,$group)} {
      dict set versions $name $group [list net [dict get $cone_driver $name] polarity 0]
      continue
    }
    set cell_group $group
    set signals {}
    foreach {pin net} $inputs {
      lappend signals [net_signal $net $group]
    }
    switch $function {
      BUF   { set signal [lindex $signals 0] }
      INV   { set signal [invert [lindex $signals 0]] }
      AND2  { set signal [make_gate AND {*}$signals] }
      OR2   { set signal [make_gate OR {*}$signals] }
      NAND2 { set signal [invert [make_gate AND {*}$signals]] }
      NOR2  { set signal [invert [make_gate OR {*}$signals]] }
      default {
        set copy_inputs {}
        foreach {pin net} $inputs signal $signals {
          lappend copy_inputs $pin [ask $signal 0]
        }
        set signal [list net [new_cell $function $copy_inputs] polarity 0]
      }
    }
    dict set versions $name $group $signal
  }
}

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------

# Every sink of a cone or source net goes to its group's version, and every
# kept gate's inputs to its own group's versions.
set moves {}
set group_endpoints [dict create]
set source_nets [list $pending_net $clear_net]
foreach net [concat $source_nets [dict keys $cone_net]] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set sink [$iterm getInst]
    if {[dict exists $cone_driver [$sink getName]]} {
      set group [dict get $owner [$sink getName]]
    } else {
      set group [sink_group $iterm]
      if {$group ne "rest" && [is_storage $sink]} {
        dict set group_endpoints [$sink getName]/[[$iterm getMTerm] getName] 1
      }
    }
    if {$group in {rest none}} {
      continue
    }
    set signal [net_signal $net $group]
    if {$signal eq [list net $net polarity 0]} {
      continue
    }
    set cell_group $group
    set target [ask $signal 0]
    if {$target ne $net} {
      lappend moves [list [$sink getName] [[$iterm getMTerm] getName] $net $target]
    }
  }
}
set moves [concat $moves $tie_moves]
puts "pins moved: [llength $moves], new cells: [llength $cells]"

set needed [dict create]
foreach cell $cells {
  dict incr needed [dict get $cell function]
}
dict for {function count} $needed {
  puts [format "needed %-6s %3d" $function $count]
}
if {$plan_only} {
  foreach move $moves {
    puts "move [plain [lindex $move 0]]/[lindex $move 1] from [lindex $move 2] to [lindex $move 3]"
  }
  foreach cell $cells {
    puts "cell [dict get $cell function] [dict get $cell inputs] -> [dict get $cell output]"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------


# The free spare nearest a point that serves a function, as {name pin map
# distance}. A cell of the function itself is taken before one that serves
# it with inputs left low, within a 2 um margin, a cell that serves fewer
# functions before one that serves more, within the flexibility cost for
# each, and a master matching prefer unless one that does not stands at
# less than a third of its distance less 4 um.
set uses [dict create]
dict for {function serving} $eco_function_cells {
  foreach {native pins} $serving {
    dict incr uses $native
  }
}

proc take_spare {function x y {prefer {}} {native_only 0}} {
  global free spare_place block eco_function_cells dbu uses eco_flexibility_cost
  if {![dict exists $eco_function_cells $function]} {
    stop "no spare serves function $function"
  }
  set best {}
  set best_cost Inf
  foreach {native pins} [dict get $eco_function_cells $function] {
    if {$native_only && $native ne $function} {
      continue
    }
    foreach name [expr {[dict exists $free $native] ? [dict get $free $native] : {}}] {
      lassign [dict get $spare_place $name] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      set cost [expr {$distance + ([dict get $uses $native] - 1) * $eco_flexibility_cost * $dbu}]
      if {$native ne $function} {
        set cost [expr {$cost + 2 * $dbu}]
      }
      if {$prefer ne "" && ![string match $prefer [[[$block findInst $name] getMaster] getName]]} {
        set cost [expr {$cost * 3 + 4 * $dbu}]
      }
      if {$cost < $best_cost} {
        set best [list $name $pins [expr {$distance / double($dbu)}] $native]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    stop "no free spare left for function $function"
  }
  lassign $best name pins distance native
  dict set free $native [lsearch -all -inline -not -exact [dict get $free $native] $name]
  return [list $name $pins $distance]
}


# Distance to the nearest free spare of the function's own cell
proc nearest_spare {function x y} {
  global free spare_place
  set best Inf
  foreach name [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
    lassign [dict get $spare_place $name] spare_x spare_y
    set best [expr {min($best, abs($spare_x - $x) + abs($spare_y - $y))}]
  }
  return $best
}

# Cells are placed from the sinks back, each on the free spare nearest the
# mean of its sinks. A cell with many sinks takes a spare of its own
# function, never a larger gate with inputs held low, and the stronger
# master where there are two.
set sink_places [dict create]
set sink_counts [dict create]
foreach move $moves {
  lassign $move inst_name pin from target
  dict lappend sink_places $target [center [$block findInst $inst_name]]
  dict incr sink_counts $target
}
foreach cell $cells {
  foreach {pin net} [dict get $cell inputs] {
    dict incr sink_counts $net
  }
}
# Cells on the counters' paths through released logic choose first, then
# the counters' other cells, then the rest, each once its sinks are placed.
proc placement_class {cell} {
  global cone_net
  if {![string match counter* [dict get $cell group]]} {
    return 2
  }
  foreach {pin net} [dict get $cell inputs] {
    if {[dict exists $cone_net $net]} {
      return 0
    }
  }
  return 1
}

set waiting {}
for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
  lappend waiting [list [placement_class [lindex $cells $index]] [expr {[llength $cells] - $index}] $index]
}
set waiting [lsort -integer -index 0 [lsort -integer -index 1 $waiting]]
while {[llength $waiting]} {
  set next -1
  foreach entry $waiting {
    if {[dict exists $sink_places [dict get [lindex $cells [lindex $entry 2]] output]]} {
      set next [lsearch -exact $waiting $entry]
      break
    }
  }
  if {$next < 0} {
    stop "new nets without sinks: [lmap entry $waiting {dict get [lindex $cells [lindex $entry 2]] output}]"
  }
  set index [lindex $waiting $next 2]
  set waiting [lreplace $waiting $next $next]
  set cell [lindex $cells $index]
  set output [dict get $cell output]
  lassign [mean_place [dict get $sink_places $output]] target_x target_y
  set strong [expr {[dict get $sink_counts $output] >= $eco_strong_fanout}]

  # An AND2 or OR2 with none left, or a strong one with none left near its
  # sinks, becomes a NAND2 or NOR2 and an inverter, which the clusters hold
  # twice over.
  set function [dict get $cell function]
  set nearest [expr {$function in {AND2 OR2} ? [nearest_spare $function $target_x $target_y] : 0}]
  if {$nearest == Inf || ($strong && $nearest > $eco_split_reach * $dbu)} {
    set inner [new_net_name]
    set cells [concat $cells [list [dict create function [expr {$function eq "AND2" ? "NAND2" : "NOR2"}] \
      inputs [dict get $cell inputs] output $inner group [dict get $cell group]]]]
    set cell [dict merge $cell [dict create function INV inputs [list A $inner]]]
    lset cells $index $cell
    lappend waiting [list 0 0 [expr {[llength $cells] - 1}]]
    dict set sink_counts $inner 1
    puts "split [string tolower $function] of $output into an inverting gate and an inverter"
  }
  lassign [take_spare [dict get $cell function] $target_x $target_y \
    [expr {$strong ? $eco_strong_master : ""}] $strong] spare pins distance
  lset cells $index [dict merge $cell [dict create spare $spare pins $pins distance $distance]]
  foreach {pin net} [dict get $cell inputs] {
    dict lappend sink_places $net [dict get $spare_place $spare]
  }
}

# Worst sink slew of each released net that gains pins, before the change
estimate_parasitics -placement
set released_slew [dict create]
foreach name [concat [lmap move $moves {lindex $move 3}] \
    [concat {*}[lmap cell $cells {dict values [dict get $cell inputs]}]]] {
  if {[dict exists $new_nets $name] || [dict exists $released_slew $name]} {
    continue
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  dict set released_slew $name $worst
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Nets that gain a pin are routed again, but for their wiring on M5 and up,
# which the route keeps. Nets that only lose pins keep all of theirs, cut
# back later where it led to a lost pin.
set gained [dict create]
set lost [dict create]
# Name and M1 rectangles of a pin, since the box of a bent pin can hold
# other pins of its cell
proc pin_box {iterm} {
  set shapes [list [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] eq "M1"} {
      lappend shapes [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  return $shapes
}

# Spares and their tie nets are dont_touch, which holds for every edit, so
# the mark is lifted for the move and set again after it.
proc move_pin {iterm target} {
  global block gained lost new_nets
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict lappend lost [$old getName] [pin_box $iterm]
    $iterm disconnect
  }
  if {![dict exists $new_nets $target]} {
    dict set gained $target 1
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

foreach cell $cells {
  set inst [$block findInst [dict get $cell spare]]
  foreach {pin net} [dict get $cell inputs] {
    foreach physical [dict get $cell pins $pin] {
      move_pin [$inst findITerm $physical] $net
    }
  }
  set output [lindex [output_iterms $inst] 0]
  move_pin $output [dict get $cell output]
}
foreach move $moves {
  lassign $move inst_name pin from target
  move_pin [[$block findInst $inst_name] findITerm $pin] $target
}


# ----------------------------------------------------------------------------
# Slew and load of the new wiring
# ----------------------------------------------------------------------------

# Wires are estimated from placement. A net over its slew or load limit, or
# with a sink slower than the slew target, gets a spare buffer in front of
# the half of its sinks farthest from the driver, strong buffers first, and
# is checked again. The target keeps the new paths, which cross from the
# ring node into the counters within one core_clk period, as fast as the
# released ones.
# Nets over a limit of the libraries, or with a sink slower than the ECO's
# own slew limit, which keeps a margin below the libraries' for the
# difference between estimated and extracted wires
# On a released net that gains pins only the new pins are held to the ECO's
# slew limit, or to the net's released worst slew where that is higher, less
# a margin, since a buffer cannot make its own input faster.
proc violating_nets {names} {
  global eco_slew_limit new_nets spare_cluster released_slew eco_slew_margin
  set violating [dict create]
  foreach name $names {
    set limit $eco_slew_limit
    if {[dict exists $released_slew $name]} {
      set limit [expr {max($limit, [dict get $released_slew $name] + $eco_slew_margin)}]
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} {
        continue
      }
      set instance [get_full_name [get_property $pin instance]]
      if {[dict exists $new_nets $name] || [dict exists $spare_cluster $instance]} {
        dict set violating $name "slew [format %.0f [get_property $pin slew_max]] ps at [get_full_name $pin]"
      }
    }
  }
  foreach scene {slow fast} {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators -scenes $scene
    }
    foreach line [split $text "\n"] {
      if {![string match "*VIOLATED*" $line] && ![regexp {\s-[0-9.]+\s*$} $line]} {
        continue
      }
      set pins [get_pins -quiet [lindex $line 0]]
      if {[llength $pins] == 0} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pins]]
      if {$net in $names} {
        dict set violating $net "$scene limit at [lindex $line 0]"
      }
    }
  }
  dict for {name reason} $violating {
    puts "  $name: $reason"
  }
  return [dict keys $violating]
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set repairs {}
proc insert_buffer {net sinks prefer purpose {place {}}} {
  global block repairs dbu
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  if {$place ne ""} {
    lassign $place x y
  }
  lassign [take_spare BUF $x $y $prefer] spare pins distance
  set inst [$block findInst $spare]
  set output [new_net_name]
  foreach physical [dict get $pins A] {
    move_pin [$inst findITerm $physical] [$net getName]
  }
  move_pin [lindex [output_iterms $inst] 0] $output
  foreach iterm $sinks {
    move_pin $iterm $output
  }
  lappend repairs [list spare $spare function BUF purpose $purpose net $output distance $distance]
  return $output
}

proc checked_nets {} {
  global new_nets gained
  return [concat [dict keys $new_nets] [dict keys $gained]]
}

# A released net that its new pins load too much gets one buffer near its
# driver for all of them, so that its released wiring stays as it was.
proc buffer_far_half {name purpose} {
  global block eco_strong_buffer new_nets spare_cluster
  set net [$block findNet $name]
  lassign [center [driver_inst $net]] driver_x driver_y
  if {![dict exists $new_nets $name]} {
    set added [lmap iterm [sink_iterms $net] {
      expr {[dict exists $spare_cluster [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {[llength $added] > 1} {
      return [insert_buffer $net $added $eco_strong_buffer $purpose [list $driver_x $driver_y]]
    }
  }
  set ranked {}
  foreach iterm [sink_iterms $net] {
    lassign [center [$iterm getInst]] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far {}
  foreach entry [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {
    lappend far [lindex $entry 1]
  }
  return [insert_buffer $net $far $eco_strong_buffer $purpose]
}

set repair_round 0
while {1} {
  estimate_parasitics -placement
  set violating [violating_nets [checked_nets]]
  puts "slew and load round $repair_round: [llength $violating] nets over their limits"
  if {[llength $violating] == 0} {
    break
  }
  if {[incr repair_round] > $eco_repair_rounds} {
    stop "nets still over their slew or load limits: $violating"
  }
  foreach name $violating {
    buffer_far_half $name "slew or load of $name"
  }
}

# ----------------------------------------------------------------------------
# Setup on the new paths
# ----------------------------------------------------------------------------

# Reported only: buffers on the latest paths took spares of clusters
# farther off and made them later.
proc worst_endpoint {} {
  global group_endpoints
  set worst {}
  set worst_slack Inf
  foreach name [dict keys $group_endpoints] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  return [list $worst $worst_slack]
}

estimate_parasitics -placement
lassign [worst_endpoint] worst_pin worst_slack
puts [format "setup: worst changed endpoint %.1f ps at %s" $worst_slack \
  [expr {$worst_pin eq "" ? "none" : [get_full_name $worst_pin]}]]

# ----------------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------------

# Endpoints that the change feeds, held to the flow's margin at the fast
# corner with a spare buffer each where they miss it.
proc changed_endpoints {} {
  set endpoints {}
  foreach name [checked_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock] == 0} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [is_storage $inst]} {
          lappend endpoints $pin
        }
      }
    }
  }
  return $endpoints
}

set hold_round 0
while {1} {
  estimate_parasitics -placement
  set short {}
  set worst Inf
  foreach pin [changed_endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
    if {$slack ne "" && $slack < $eco_hold_margin} {
      lappend short $pin
    }
  }
  puts [format "hold round %d: worst changed endpoint %.1f ps, %d under %.1f ps" $hold_round $worst \
    [llength $short] $eco_hold_margin]
  if {[llength $short] == 0} {
    break
  }
  if {[incr hold_round] > $eco_repair_rounds} {
    stop "[llength $short] changed endpoints still short of hold"
  }
  foreach pin $short {
    set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin name]]
    insert_buffer [$iterm getNet] [list $iterm] $eco_hold_buffer "hold of [get_full_name $pin]"
  }
}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports_dir/eco_1_map_spares.rpt w]
set by_function [dict create]
set by_cluster [dict create]
foreach entry [concat $cells $repairs] {
  set spare [dict get $entry spare]
  set function [dict get $entry function]
  set cluster [dict get $spare_cluster $spare]
  set net [expr {[dict exists $entry output] ? [dict get $entry output] : [dict get $entry net]}]
  set purpose [expr {[dict exists $entry purpose] ? [dict get $entry purpose] : "logic"}]
  set master [[[$block findInst $spare] getMaster] getName]
  puts $report [format "%-24s %-6s %-22s %-4s %6.2f um  %-12s %s" $spare $function $master $cluster \
    [dict get $entry distance] $net $purpose]
  dict incr by_function $function
  dict lappend by_cluster $cluster $function
}
puts $report ""
foreach function [lsort [dict keys $by_function]] {
  puts $report [format "function %-6s %3d" $function [dict get $by_function $function]]
}
foreach cluster [lsort [dict keys $by_cluster]] {
  puts $report [format "cluster  %-6s %3d  %s" $cluster [llength [dict get $by_cluster $cluster]] \
    [lsort [dict get $by_cluster $cluster]]]
}
close $report

# Spares taken, one a line, for the spare check of the ECO layout
set used_lines {}
foreach entry [concat $cells $repairs] {
  set spare [dict get $entry spare]
  lappend used_lines [format "%s %s %s %s" $spare [[[$block findInst $spare] getMaster] getName] \
    [dict get $spare_cluster $spare] [dict get $entry function]]
}
set used_handle [open $results_dir/eco_1_map_spares.txt w]
puts $used_handle "# name master cluster function"
foreach line [lsort $used_lines] {
  puts $used_handle $line
}
close $used_handle

# Touched nets for the route: new and gaining nets are routed again, and
# nets that only lose pins keep their wiring but for the branches to those
# pins, whose boxes are listed.
set handle [open $nets_file w]
puts $handle "# net kind, then lost pins with their M1 rectangles for the nets that only lose pins"
foreach name [lsort [dict keys $new_nets]] {
  puts $handle "$name new"
}
foreach name [lsort [dict keys $gained]] {
  if {![dict exists $new_nets $name]} {
    puts $handle "$name gain"
  }
}
set lose_only 0
foreach name [lsort [dict keys $lost]] {
  if {[dict exists $new_nets $name] || [dict exists $gained $name]} {
    continue
  }
  puts $handle "$name lose"
  foreach box [dict get $lost $name] {
    puts $handle "lost $name $box"
  }
  incr lose_only
}
close $handle

puts "spares used: [expr {[llength $cells] + [llength $repairs]}] ([llength $cells] logic, [llength $repairs] buffers)"
dict for {function count} $by_function {
  puts [format "spares %-6s %3d" $function $count]
}
puts "nets new: [dict size $new_nets], gaining pins: [expr {[dict size $gained] - [llength [dict keys [dict filter $gained script {name value} {dict exists $new_nets $name}]]]}], only losing pins: $lose_only"
puts "pins moved: [llength $moves]"

foreach line [scene_slacks] {
  puts $line
}
lassign [worst_endpoint] pin slack
if {$pin ne ""} {
  report_checks -path_delay max -to $pin -scenes slow -fields {slew cap fanout} -digits 1
}
save_stage eco_1_map
