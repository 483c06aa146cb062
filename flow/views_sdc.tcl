# ============================================================================
# views_sdc.tcl
# Constraints of both modes as timed on the block
# ============================================================================

# Both corners are loaded, as in the layout stages, so the port budgets
# refer to the same register that the layout was timed against.
set stage_input 12_final
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage_input $::env(VIEWS_STAGE)
}
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The written files name the reference register of each port budget and
# list the registers of the crossings, so the top needs no helper to read them.
set views [dict create func $::env(FUNC_SDC_VIEW) shift $::env(SHIFT_SDC_VIEW)]
dict for {mode file} $views {
  write_sdc -mode $mode $file
}

# ----------------------------------------------------------------------------
# Check by reading back
# ----------------------------------------------------------------------------

# Each file is read into a mode of its own, which must time every corner as
# the block's constraints do: the worst slack overall, and the worst slack of
# the paths from each input and to each output.
dict for {mode file} $views {
  read_sdc -mode ${mode}_view $file
  foreach corner $stage_corners {
    define_scene ${mode}_view_$corner -mode ${mode}_view \
      -liberty [library_files [dict get $corner_liberty $corner]]
  }
}
set_mode func
estimate_parasitics -placement

proc slacks {scene side} {
  set slacks [dict create worst [format %.2f [worst_slack -$side -scene $scene]]]
  foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port $ports {
      set slack none
      foreach end [find_timing_paths $direction $port -path_delay $side -scenes $scene] {
        set slack [format %.2f [get_property $end slack]]
      }
      dict set slacks [get_full_name $port] $slack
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
        if {[dict get $written $key] ne $slack} {
          if {[incr differ] <= 5} {
            puts "$scene $side $key: slack $slack, as written [dict get $written $key]"
          }
        }
      }
      puts [format "%-11s %s worst slack %8.2f, %d ports, %d differ as written" $scene $side \
        [dict get $original worst] [expr {[dict size $original] - 1}] $differ]
      incr mismatches $differ
    }
  }
}
if {$mismatches > 0} {
  error "$mismatches slacks differ between the block's constraints and the written ones"
}
