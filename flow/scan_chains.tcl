# ============================================================================
# scan_chains.tcl
# Scan chain order and stitching by location
# ============================================================================

# File of the chain list. The clock tree stage stitches the chains again by
# clock leaf and writes its own list, which the checks of the routed netlist
# read. It also keeps the port buffers of placement repair on scan_out.
set scan_chain_file scan_chains.txt
set keep_port_buffers 0

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose data comes, within a few gates, from another clock domain or
# an asynchronous port may be the first stage of a synchronizer. None of
# them ends a chain, because scan_out would then carry a metastable value.
proc is_capture {inst} {
  global domain_of scan_async_ports scan_cone_depth
  set domain [dict get $domain_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < $scan_cone_depth} {incr depth} {
    set next {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $scan_async_ports [$bterm getName]] >= 0} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain_of $name] ne $domain} {
            return 1
          }
          continue
        }
        if {[$driver isBlock] || [[$driver getMaster] isSequential]} {
          continue
        }
        # Buffers and inverters from repair do not count as a level.
        set level [expr {[regexp {^(BUF|INV)} [[$driver getMaster] getName]] ? "nets" : "next"}]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend $level [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops of one clock are cut by height into strips of equal count, one chain
# a strip. A chain runs right along the upper half of its strip and back left
# along the lower half, so it starts and ends near the left of the block
# where its ports are.
proc chain_order {members} {
  set by_height [lsort -real -index 2 $members]
  set half [expr {[llength $by_height] / 2}]
  set lower [leaf_order [lrange $by_height 0 [expr {$half - 1}]] -decreasing]
  set upper [leaf_order [lrange $by_height $half end] -increasing]
  set order [concat $upper $lower]

  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![lindex $order $index 3]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# Orders members by x. Once the clock tree is built, leaf_of names the leaf
# clock net of each flop, and flops of one leaf go one after the other, by the
# x of their leaf's centroid. A shift path between two leaves of distant
# branches sees their whole skew, and took most of the scan hold buffers.
proc leaf_order {members direction} {
  global leaf_of
  if {![info exists leaf_of]} {
    return [lsort -real $direction -index 1 $members]
  }
  set groups [dict create]
  foreach member $members {
    dict lappend groups [dict get $leaf_of [[lindex $member 0] getName]] $member
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum 0.0
    foreach member $group {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $group]}] [lsort -real $direction -index 1 $group]]
  }
  set order {}
  foreach entry [lsort -real $direction -index 0 $keyed] {
    set order [concat $order [lindex $entry 1]]
  }
  return $order
}

proc split_strips {members count} {
  set sorted [lsort -real -index 2 $members]
  set strips {}
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

# Chains 0 to scan_core_chains - 1 take the first clock, the rest the second.
proc order_chains {flops} {
  global domain_of scan_clock_ports scan_core_chains scan_chain_count
  set members [dict create]
  foreach clock $scan_clock_ports {
    dict set members $clock {}
  }
  set captures 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set capture [is_capture $inst]
    incr captures $capture
    dict lappend members [dict get $domain_of [$inst getName]] [list $inst $x $y $capture]
  }
  puts "flops fed from another clock or an asynchronous port: $captures"

  set chains {}
  set core_clock [lindex $scan_clock_ports 0]
  set ring_clock [lindex $scan_clock_ports 1]
  foreach strip [split_strips [dict get $members $core_clock] $scan_core_chains] {
    lappend chains [list $core_clock [chain_order $strip]]
  }
  foreach strip [split_strips [dict get $members $ring_clock] [expr {$scan_chain_count - $scan_core_chains}]] {
    lappend chains [list $ring_clock [chain_order $strip]]
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL. The tie and any buffer left driving
# nothing are removed.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# The buffer that placement repair put between a scan_out port and the last
# flop of its chain, or "". A chain stitched again after that stage keeps it,
# or the port would meet the flop's functional loads unbuffered.
proc port_buffer {net} {
  global keep_port_buffers
  if {!$keep_port_buffers || $net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"} {
        return $inst
      }
    }
  }
  return ""
}

proc stitch_chains {chains} {
  global block results_dir scan_chain_file
  set chain_file [open $results_dir/$scan_chain_file w]
  puts $chain_file "# chain position clock instance"
  puts $chain_file "# Instances are named as in the netlist, first after scan_in."
  puts $chain_file "# Every scan flop has only QN, so each stage inverts the shifted bit."
  set index 0
  set hops 0.0
  foreach chain $chains {
    lassign $chain clock order
    set previous [port_net scan_in\[$index\]]
    set position 0
    set last_x ""
    foreach member $order {
      lassign $member inst x y
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
      set previous [$output getNet]
      if {$last_x ne ""} {
        set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      puts $chain_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
      incr position
    }

    set scan_out [$block findBTerm scan_out\[$index\]]
    set old_net [$scan_out getNet]
    set buffer [port_buffer $old_net]
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      $scan_out disconnect
      $scan_out connect $previous
    }
    if {$old_net ne "NULL"} {
      remove_dead_driver $old_net
    }
    puts [format "chain %d  %-8s %5d flops" $index $clock $position]
    incr index
  }
  close $chain_file
  puts [format "scan hops: %.1f mm" [expr {$hops / [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0}]]
}

# Stitch the chains again by where their flops stand now. Every move of the
# flops after the first stitch, the fixed slices and global placement above
# all, leaves chains that hop across the band and crowd its routing.
proc restitch_chains {} {
  global block results_dir domain_of
  set domain_of [dict create]
  set handle [open $results_dir/scan_chains.txt]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line] chain position clock name
    dict set domain_of $name $clock
  }
  close $handle

  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $domain_of $name]} {
      dict set domain_of [$inst getName] [dict get $domain_of $name]
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no chain member of scan_chains.txt was found"
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set old_nets {}
  foreach net [$block getNets] {
    if {[string match *_scan [$net getName]]} {
      lappend old_nets $net
    }
  }
  stitch_chains [order_chains $flops]

  # scan-only nets of the old order that feed nothing now
  foreach net $old_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
