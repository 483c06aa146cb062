# ============================================================================
# spares.tcl
# Spare cell clusters on a grid, tied and fixed
# ============================================================================

set spare_list_file $results_dir/spares.txt

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

set edges [die_edges]
dict with edges {}
set lower_keepout_right -Inf
set band_bottom -Inf
set band_top Inf
foreach keepout [sram_keepouts] {
  lassign $keepout x1 y1 x2 y2
  if {$y1 < $lower_top} {
    set lower_keepout_right [expr {max($lower_keepout_right, $x2)}]
    set band_bottom [expr {max($band_bottom, $y2)}]
  } else {
    set band_top [expr {min($band_top, $y1)}]
  }
}

# Band columns stand in the gaps between slice columns, which the slice
# stage spaces by lane_pitch from band_left.
set band_left  [expr {$die_left + $core_margin + $slice_gap}]
set lane_pitch [expr {($upper_right - $core_margin - $slice_gap - $band_left) / $lane_count}]

set points {}
foreach {region columns rows flops} $spare_regions {
  switch $region {
    lower {
      set x1 $lower_keepout_right
      set x2 [expr {$die_right - $core_margin}]
      set y1 [expr {$die_bottom + $core_margin}]
      set y2 [expr {$lower_top - $core_margin}]
    }
    band {
      set x1 [expr {$die_left + $core_margin}]
      set x2 $lower_keepout_right
      set y1 $band_bottom
      set y2 $band_top
    }
    default {
      error "spare region $region is neither lower nor band"
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      if {$region eq "band"} {
        set gap [expr {round(($column + 0.5) * $lane_count / double($columns))}]
        set x [expr {$band_left + $gap * $lane_pitch}]
      } else {
        set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      }
      lappend points [list $region $x $y $flops]
    }
  }
  puts [format "spare region %-5s x %.2f to %.2f, y %.2f to %.2f um, %d x %d clusters" \
    $region $x1 $x2 $y1 $y2 $columns $rows]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set first_row   [lindex [$block getRows] 0]
set row_height  [[$first_row getSite] getHeight]
set site_width  [[$first_row getSite] getWidth]
set row_left    [[$first_row getBBox] xMin]
set row_bottom  [[$first_row getBBox] yMin]

proc spare_master {name} {
  global spare_vt
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no cell ${name}_ASAP7_75t_$spare_vt for the spares"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every input and the flops' CLK, D, SI and SE go to the cluster's tie-low
# cell, and outputs stay open. Gates, the tie cell and its net are
# dont_touch, so that repair neither sizes them nor buffers the tie. The
# flops are not, because the tree builder stops on a dont_touch flop, and
# the resize stage fixes them with the rest once they are legal.
set list_handle [open $spare_list_file w]
puts $list_handle "# name master cluster region x y"
set spare_count 0
set spare_area 0.0
set cluster 0
foreach point $points {
  lassign $point region x y flops
  set tag [format c%02d $cluster]

  set cells {}
  foreach {function name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${function}_$index [spare_master $name]]
    }
  }
  for {set index 0} {$index < $flops} {incr index} {
    lappend cells [list flop_$index [spare_master $spare_flop]]
  }
  lappend cells [list tie [spare_master $spare_tie]]

  # Rows of the cluster, centred on the grid point
  set packed {{}}
  set width 0
  foreach cell $cells {
    set cell_width [[lindex $cell 1] getWidth]
    if {$width + $cell_width > $spare_row_width * $dbu && $width > 0} {
      lappend packed {}
      set width 0
    }
    lset packed end [concat [lindex $packed end] [list $cell]]
    incr width $cell_width
  }
  set base_row [expr {round(($y * $dbu - $row_bottom) / double($row_height) - [llength $packed] / 2.0)}]

  set tie_net [odb::dbNet_create $block spare_${tag}_low]
  set row_index 0
  foreach members $packed {
    set row_width 0
    foreach cell $members {
      incr row_width [[lindex $cell 1] getWidth]
    }
    set place_y [expr {$row_bottom + ($base_row + $row_index) * $row_height}]
    set place_x [expr {$row_left + round(($x * $dbu - $row_width / 2.0 - $row_left) / $site_width) * $site_width}]
    foreach cell $members {
      lassign $cell function master
      set inst [odb::dbInst_create $block $master spare_${tag}_$function]
      $inst setOrient [dict get $row_orient $place_y]
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || $function eq "tie"} {
          $iterm connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      puts $list_handle [format "%s %s %s %s %.3f %.3f" [$inst getName] [$master getName] $tag $region \
        [expr {double($place_x) / $dbu}] [expr {double($place_y) / $dbu}]]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr spare_count
      incr place_x [$master getWidth]
    }
    incr row_index
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
close $list_handle
global_connect
puts [format "spare cells: %d in %d clusters, %.1f um2, list %s" $spare_count $cluster $spare_area \
  $spare_list_file]
