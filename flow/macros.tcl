# ============================================================================
# macros.tcl
# Bank rows, keep-outs and tap cells
# ============================================================================

set stage_input 1_floorplan
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Banks by index
# ----------------------------------------------------------------------------

set bank_inst [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
    error "no bank index in SRAM instance $name"
  }
  if {[dict exists $bank_inst $index]} {
    error "bank $index found twice: [dict get $bank_inst $index] and $name"
  }
  dict set bank_inst $index $inst
}
if {[dict size $bank_inst] != $sram_count} {
  error "found [dict size $bank_inst] instances of $sram_master, expected $sram_count"
}
for {set index 0} {$index < $sram_count} {incr index} {
  if {![dict exists $bank_inst $index]} {
    error "bank $index is missing"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set row_height  [expr {2 * $sram_halo + $sram_height}]

set edges [die_edges]
dict with edges {}
set m $core_margin

set upper_banks [odb::dbIntProperty_find $block upper_row_banks]
if {$upper_banks eq "NULL"} {
  error "floorplan gave no row split"
}
set upper_banks [$upper_banks getValue]
set lower_banks [expr {$sram_count - $upper_banks}]

# ----------------------------------------------------------------------------
# Row layout
# ----------------------------------------------------------------------------

# A row is a list of slots {bank orient x}, with x from the row's left edge,
# and a list of keep-out pieces {banks left_margin right_margin}. Pairs face
# across one channel. An odd bank keeps its pin channel on the side given.
proc lay_row {banks orients single_side} {
  global sram_width sram_halo pin_channel
  lassign $orients left_orient right_orient
  set slots {}
  set pieces {}
  set x 0.0
  set single {}
  if {[llength $banks] % 2} {
    if {$single_side eq "left"} {
      set single [lindex $banks 0]
      set banks [lrange $banks 1 end]
    } else {
      set single [lindex $banks end]
      set banks [lrange $banks 0 end-1]
    }
  }
  if {$single ne "" && $single_side eq "left"} {
    lappend slots [list $single $right_orient [expr {$x + $pin_channel}]]
    lappend pieces [list $single $pin_channel $sram_halo]
    set x [expr {$x + $pin_channel + $sram_width + $sram_halo}]
  }
  foreach {left right} $banks {
    lappend slots [list $left $left_orient [expr {$x + $sram_halo}]]
    lappend slots [list $right $right_orient [expr {$x + $sram_halo + $sram_width + $pin_channel}]]
    lappend pieces [list [list $left $right] $sram_halo $sram_halo]
    set x [expr {$x + 2 * $sram_halo + 2 * $sram_width + $pin_channel}]
  }
  if {$single ne "" && $single_side eq "right"} {
    lappend slots [list $single $right_orient [expr {$x + $pin_channel}]]
    lappend pieces [list $single $pin_channel $sram_halo]
    set x [expr {$x + $pin_channel + $sram_width + $sram_halo}]
  }
  return [list $slots $pieces $x]
}

set upper_list {}
for {set index 0} {$index < $upper_banks} {incr index} {
  lappend upper_list $index
}
set lower_list {}
for {set index $upper_banks} {$index < $sram_count} {incr index} {
  lappend lower_list $index
}
lassign [lay_row $upper_list $upper_row_orients right] upper_slots upper_pieces upper_width
lassign [lay_row $lower_list $lower_row_orients left] lower_slots lower_pieces lower_width

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

set upper_arm_width [expr {$upper_right - $die_left - 2 * $m}]
set lower_arm_width [expr {$die_right - $die_left - 2 * $m}]
puts [format "upper row: %d banks, %.2f um in an arm of %.2f um" $upper_banks $upper_width $upper_arm_width]
puts [format "lower row: %d banks, %.2f um in an arm of %.2f um" $lower_banks $lower_width $lower_arm_width]
if {$upper_width > $upper_arm_width} {
  error "upper bank row is wider than the upper arm"
}
if {$lower_width > $lower_arm_width} {
  error "lower bank row is wider than the lower arm"
}
if {$row_height > $lower_top - $die_bottom - 2 * $m} {
  error "lower bank row is taller than the lower arm"
}

# Upper row centered in its arm and against the top edge. The lower row
# stands right under it, against the bottom edge, so that every bank bus runs
# straight across the band to the lanes. Right-aligned, the lower row's buses
# had to cross the bend and overflowed global routing there.
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set upper_left [snap [expr {$die_left + $m + ($upper_arm_width - $upper_width) / 2.0}] $site_width]
set upper_bottom [expr {$die_top - $m - $row_height}]
set lower_left $upper_left
set lower_bottom [expr {$die_bottom + $m}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach {slots row_left row_bottom} [list $upper_slots $upper_left $upper_bottom $lower_slots $lower_left $lower_bottom] {
  foreach slot $slots {
    lassign $slot index orient x
    set inst [dict get $bank_inst $index]
    set location [list [expr {$row_left + $x}] [expr {$row_bottom + $sram_halo}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "bank %d  %-6s %-40s at %8.3f %8.3f" $index $orient [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Halos and pin channels are hard placement blockages, taken from where the
# banks landed, since place_macro puts their pins on tracks.
foreach piece [concat $upper_pieces $lower_pieces] {
  lassign $piece banks left_margin right_margin
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach index $banks {
    set box [[dict get $bank_inst $index] getBBox]
    set x1 [expr {min($x1, double([$box xMin]) / $dbu)}]
    set y1 [expr {min($y1, double([$box yMin]) / $dbu)}]
    set x2 [expr {max($x2, double([$box xMax]) / $dbu)}]
    set y2 [expr {max($y2, double([$box yMax]) / $dbu)}]
  }
  create_blockage -region [list [expr {$x1 - $left_margin}] [expr {$y1 - $sram_halo}] \
    [expr {$x2 + $right_margin}] [expr {$y2 + $sram_halo}]]
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

# Row pieces left in the pin channels are narrower than row_min_width and are
# dropped, so that no tap stands in a channel.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $sram_halo \
  -halo_width_y   $sram_halo \
  -row_min_width  $row_min_width

save_stage 2_macros
