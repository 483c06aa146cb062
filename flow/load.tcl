# ============================================================================
# load.tcl
# Libraries, design and constraints for one layout stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# THREADS from make, where given, overrides the setting. The results do not
# depend on the count.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# The cell libraries go first, because their picosecond unit is the one that
# the SDC is written in. The release of each group is named, because a glob
# finds the SIMPLE library at FF under two names.
proc library_files {tag} {
  global platform_dir vt_flavors sram_master
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

# Stages from the clock tree on name their corners in stage_corners. The
# SRAM has one view, which serves every corner.
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [library_files [dict get $corner_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [library_files $corner_name] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $design_name
} else {
  read_db $results_dir/$stage_input.odb
}

# Stages from the clock tree on time the shift mode too, at every corner.
if {[info exists stage_corners]} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $stage_corners {
    define_scene shift_$corner -mode shift -liberty [library_files [dict get $corner_liberty $corner]]
  }
  set_mode func
} elseif {![info exists read_constraints] || $read_constraints} {
  read_sdc $::env(SDC_FILE)
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and keep-outs
# ----------------------------------------------------------------------------

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Edges of the L-shaped die in microns. upper_right is the notch's left edge
# and lower_top its bottom edge.
proc die_edges {} {
  global block dbu
  set xs {}
  set ys {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  if {[llength $xs] != 3 || [llength $ys] != 3} {
    error "die is not an L with one notch"
  }
  lassign $xs die_left upper_right die_right
  lassign $ys die_bottom lower_top die_top
  return [dict create die_left $die_left upper_right $upper_right die_right $die_right \
    die_bottom $die_bottom lower_top $lower_top die_top $die_top]
}

# Placement blockages that hold an SRAM, as {x1 y1 x2 y2} in microns. The
# floorplan puts one over the notch too, which is left out.
proc sram_keepouts {} {
  global block dbu sram_master
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams [$inst getBBox]
    }
  }
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach sram $srams {
      if {[$box xMin] <= [$sram xMin] && [$box yMin] <= [$sram yMin]
          && [$box xMax] >= [$sram xMax] && [$box yMax] >= [$sram yMax]} {
        lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        break
      }
    }
  }
  return $keepouts
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------

proc save_stage {name} {
  global results_dir
  write_db  $results_dir/$name.odb
  write_def $results_dir/$name.def
  puts "saved $results_dir/$name.odb and .def"
}

# ----------------------------------------------------------------------------
# Checks and reports from the clock tree on
# ----------------------------------------------------------------------------

# Places of the SRAMs, the register slices and the spare cells, which are
# FIRM from their stages on.
proc firm_places {} {
  global block
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

proc check_firm_places {before} {
  set after [firm_places]
  set moved 0
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      if {[incr moved] <= 10} {
        puts "fixed cell $name moved or lost its fixed place"
      }
    }
  }
  if {$moved > 0} {
    error "$moved fixed cells moved"
  }
  puts "fixed cells: [dict size $before] in place"
}

# One line of setup and hold slack for each scene (mode and corner).
proc scene_slacks {} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-11s setup wns %8.2f tns %11.2f   hold wns %8.2f tns %11.2f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  return $lines
}

proc report_stage {stage} {
  global reports_dir block dbu tap_master stage_corners

  set report [open $reports_dir/${stage}_clocks.rpt w]
  foreach corner $stage_corners {
    foreach clock {core_clk ring_clk} {
      puts $report "# $clock at $corner"
      with_output_to_variable text { report_clock_latency -clocks $clock -scenes $corner -digits 1 }
      puts $report $text
      with_output_to_variable text { report_clock_skew -clocks $clock -scenes $corner -digits 1 }
      puts $report $text
    }
  }
  close $report

  set setup [open $reports_dir/${stage}_setup.rpt w]
  set hold  [open $reports_dir/${stage}_hold.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    with_output_to_variable text {
      report_checks -path_delay max -group_path_count 5 -scenes $name -fields {slew cap fanout} -digits 1 }
    puts $setup $text
    with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -scenes $name -digits 1 }
    puts $hold $text
  }
  close $setup
  close $hold

  set report [open $reports_dir/${stage}_drv.rpt w]
  foreach scene [get_scenes] {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [get_name $scene] }
    puts $report $text
  }
  close $report

  # Cells exclude taps and fill, as the placement stage counts them.
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  set lines [scene_slacks]
  lappend lines [format "cells %d, cell area %.1f um2, SLVT %.1f %%" $cells $area [expr {100.0 * $slvt / $cells}]]
  with_output_to_variable text { report_design_area }
  lappend lines [string trim $text]
  set report [open $reports_dir/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
