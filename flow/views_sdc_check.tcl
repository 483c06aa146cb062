# ============================================================================
# views_sdc_check.tcl
# Written constraints timed against the block's own
# ============================================================================

# The written files are timed in the session that wrote them would have
# been, with both corners, so each names the same reference registers.
set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Written constraints in modes of their own
# ----------------------------------------------------------------------------

set views [dict create func $::env(FUNC_SDC_VIEW) shift $::env(SHIFT_SDC_VIEW)]
dict for {mode file} $views {
  read_sdc -mode ${mode}_view $file
  foreach corner $stage_corners {
    define_scene ${mode}_view_$corner -mode ${mode}_view \
      -liberty [library_files [dict get $corner_liberty $corner]]
  }
}
set_mode func

# One SPEF serves every scene, the written constraints' too.
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Slacks by path group and by port
# ----------------------------------------------------------------------------

# The worst slack of each path group is read off the end report, which names
# the groups.
proc slacks {scene side} {
  set slacks [dict create]
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end -scenes $scene }
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (.+)$} $line -> name]} {
      set group $name
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      dict set slacks "group $group" [format %.2f $slack]
      set group ""
    }
  }
  if {[dict size $slacks] == 0} {
    error "no path group in the report of $scene"
  }
  foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port $ports {
      set slack none
      foreach end [find_timing_paths $direction $port -path_delay $side -scenes $scene] {
        set slack [format %.2f [get_property $end slack]]
      }
      dict set slacks "port [get_full_name $port]" $slack
    }
  }
  return $slacks
}

set mismatches 0
foreach corner $stage_corners {
  foreach {scene copy} [list $corner func_view_$corner shift_$corner shift_view_$corner] {
    foreach side {max min} {
      set original [slacks $scene $side]
      set written  [slacks $copy $side]
      set differ 0
      dict for {key slack} $original {
        if {![dict exists $written $key]} {
          dict set written $key none
        }
        if {[dict get $written $key] ne $slack} {
          if {[incr differ] <= 5} {
            puts "$scene $side $key: slack $slack, as written [dict get $written $key]"
          }
        }
      }
      dict for {key slack} $written {
        if {![dict exists $original $key]} {
          incr differ
          puts "$scene $side $key: only as written, slack $slack"
        }
      }
      set groups {}
      dict for {key slack} $original {
        if {[string match "group *" $key]} {
          lappend groups "[string range $key 6 end] $slack"
        }
      }
      puts [format "%-11s %s %d differ as written; %s" $scene $side $differ [join $groups ", "]]
      incr mismatches $differ
    }
  }
}
if {$mismatches > 0} {
  error "$mismatches slacks differ between the block's constraints and the written ones"
}
puts "sdc read-back: [file tail $::env(FUNC_SDC_VIEW)] and [file tail $::env(SHIFT_SDC_VIEW)],\
  [dict size $original] slacks by path group and port agree in every scene"
