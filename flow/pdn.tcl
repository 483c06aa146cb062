# ============================================================================
# pdn.tcl
# Power grid from the rails to the M7 straps
# ============================================================================

set stage_input 3_pins
source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width   [dict get $spec width] \
    -spacing [dict get $spec spacing] \
    -pitch   [dict get $spec pitch] \
    -offset  [dict get $spec offset]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M7 straps are the block's supply pins, where the top's M8 lands.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap

# A regular strap that crosses an SRAM keep-out stops there, so a row that
# ends at the keep-out is fed from its other side alone. Where that row end
# lies more than half a pitch from the nearest strap, one more M5 pair
# stands just inside it (run 61: the rows right of the lower right
# keep-out were fed from 8.8 um away, and VSS dropped 2.51% at 833.3 ps).
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set pitch [dict get $m5_strap pitch]
set first [expr {$core_left + [dict get $m5_strap offset]}]
set pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set end_straps {}
foreach keepout [sram_keepouts] {
  lassign $keepout x1 y1 x2 y2
  set next [expr {$first + ceil(($x2 - $first) / $pitch) * $pitch}]
  if {$x2 < $core_right && $next - $x2 > $pitch / 2} {
    lappend end_straps [expr {$x2 + $row_end_strap_inset}]
  }
  set previous [expr {$first + floor(($x1 - $first) / $pitch) * $pitch + $pair}]
  if {$x1 > $core_left && $x1 - $previous > $pitch / 2} {
    lappend end_straps [expr {$x1 - $row_end_strap_inset - $pair}]
  }
}
foreach x [lsort -real -unique $end_straps] {
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch $pitch -offset [format %.3f [expr {$x - $core_left}]] -number_of_straps 1
  puts "row end strap pair at x [format %.3f $x] um"
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between M6 and M7 put cuts 34 nm apart, and the kit's deck
# wants 45, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M5 straps cross each SRAM's horizontal M4 supply pins and meet the core M6.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
strap sram M5 $sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 4_pdn
