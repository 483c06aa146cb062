# ============================================================================
# spare_checks.tcl
# Spare list and the timing setup check
# ============================================================================

# Spares of the list as a dict of name to {master cluster region x y}
proc read_spare_list {path} {
  if {![file exists $path]} {
    error "spare list $path is missing"
  }
  set spares [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      error "spare list $path: cannot read '$line'"
    }
    dict set spares [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {[dict size $spares] == 0} {
    error "spare list $path holds no spare"
  }
  return $spares
}

# Names of the listed spares that are flops
proc spare_flops {spares} {
  global block
  set flops {}
  dict for {name entry} $spares {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend flops $name
    }
  }
  return $flops
}

# Why a listed flop is not an unused spare: each of CLK, D, SI and SE must be
# on a net driven by a tie-low cell, and the output must be open.
proc spare_flop_problems {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return [list "$name is listed but not in the design"]
  }
  set problems {}
  foreach pin {CLK D SI SE} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend problems "$name/$pin is not on a tie-low cell"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
  return $problems
}

# Runs check_setup and stops on any finding, except the one warning whose
# pins are exactly the clock pins of the listed spare flops, each of them
# tied on all four inputs and open at its output. The reason is printed.
proc stop_on_setup_findings {spares} {
  with_output_to_variable findings { check_setup -verbose }

  set flops [spare_flops $spares]
  set problems {}
  foreach name $flops {
    set problems [concat $problems [spare_flop_problems $name]]
  }
  set expected [lsort [lmap name $flops {string cat $name /CLK}]]

  # Findings come as a header line and its indented pins.
  set groups {}
  foreach line [split $findings \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match " *" $line] && [llength $groups] > 0} {
      lset groups end 1 [concat [lindex $groups end 1] [list [string trim $line]]]
    } else {
      lappend groups [list $line {}]
    }
  }

  set accepted 0
  set found {}
  set stops {}
  foreach group $groups {
    lassign $group header pins
    if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $header -> count]} {
      set found $pins
      set unlisted {}
      foreach pin $pins {
        if {$pin ni $expected} {
          lappend unlisted $pin
        }
      }
      if {$count == [llength $expected] && [llength $pins] == $count && [llength $unlisted] == 0
          && [lsort $pins] eq $expected && [llength $problems] == 0} {
        set accepted $count
        continue
      }
      foreach pin $unlisted {
        lappend stops "unclocked register pin $pin is no listed spare"
      }
    }
    lappend stops $header
  }
  foreach pin $expected {
    if {$pin ni $found} {
      lappend stops "listed spare pin $pin is not among the unclocked pins"
    }
  }
  set stops [concat $stops $problems]

  if {[llength $stops] > 0} {
    puts $findings
    foreach stop $stops {
      puts "setup check: $stop"
    }
    error "check_setup reports findings"
  }
  puts "setup check: no findings but the $accepted unclocked clock pins of the listed spare flops,\
    which are tied low on CLK, D, SI and SE with open outputs until a metal change uses them"
}
