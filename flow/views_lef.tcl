# ============================================================================
# views_lef.tcl
# Abstract LEF of the routed block
# ============================================================================

set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set read_constraints 0
source [file join [file dirname [info script]] load.tcl]

set view_file $::env(VIEW_FILE)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef $view_file.abstract

set file [open $view_file.abstract]
set lines [split [read $file] \n]
close $file
file delete $view_file.abstract

# ----------------------------------------------------------------------------
# Outline and obstructions
# ----------------------------------------------------------------------------

# The router's abstract closes the notch on every layer and also obstructs
# the implant layers. The notch is cut out of every obstruction so that the
# top can use it, only M1 to M7 are kept, because M8 and M9 over the block
# carry the top's power, and the L is given on the overlap layer.
set edges [die_edges]
dict with edges {}
set lowest  [[$tech findLayer M1] getNumber]
set highest [expr {max([[$tech findLayer $max_routing_layer] getNumber],
  [[$tech findLayer $top_supply_layer] getNumber])}]

proc outside_notch {x1 y1 x2 y2} {
  global upper_right lower_top
  if {$x2 <= $upper_right || $y2 <= $lower_top} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$y1 < $lower_top} {
    lappend pieces [list $x1 $y1 $x2 $lower_top]
  }
  if {$x1 < $upper_right} {
    lappend pieces [list $x1 [expr {max($y1, $lower_top)}] $upper_right $y2]
  }
  return $pieces
}

set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set kept {}
set tail {}
set obstructions [dict create]
set layer ""
set section pins
foreach line $lines {
  if {$section eq "pins"} {
    if {$line eq "  OBS"} {
      set section obstructions
    } else {
      lappend kept $line
    }
  } elseif {$section eq "obstructions"} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      set number [[$tech findLayer $layer] getNumber]
      if {$number >= $lowest && $number <= $highest} {
        foreach piece [outside_notch $x1 $y1 $x2 $y2] {
          dict lappend obstructions $layer $piece
        }
      }
    } elseif {$line eq "  END"} {
      set section tail
    } else {
      error "unexpected line in the obstructions of the abstract: $line"
    }
  } else {
    lappend tail $line
  }
}
if {$section ne "tail"} {
  error "the abstract has no obstructions"
}

set file [open $view_file w]
puts $file [join $kept \n]
puts $file "  OBS"
puts $file "    LAYER OVERLAP ;"
puts $file "      POLYGON [join $outline " "] ;"
dict for {layer rects} $obstructions {
  puts $file "    LAYER $layer ;"
  foreach rect $rects {
    puts $file [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
}
puts $file "  END"
puts $file [join $tail \n]
close $file

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set file [open $view_file]
set text [read $file]
close $file
set missing 0
foreach bterm [$block getBTerms] {
  if {[string first "\n  PIN [$bterm getName]\n" $text] < 0} {
    puts "no pin [$bterm getName] in the abstract"
    incr missing
  }
}
if {$missing > 0} {
  error "$missing of [llength [$block getBTerms]] ports have no pin in the abstract"
}
foreach supply {VDD VSS} {
  set start [string first "\n  PIN $supply\n" $text]
  set end [string first "\n  END $supply\n" $text]
  if {$start < 0 || $end < 0
      || [string first "LAYER $top_supply_layer ;" [string range $text $start $end]] < 0} {
    error "$supply has no pin on $top_supply_layer"
  }
}
puts [format "abstract: %s, %d pins, obstructions on %s" [file tail $view_file] \
  [llength [$block getBTerms]] [join [dict keys $obstructions] " "]]
