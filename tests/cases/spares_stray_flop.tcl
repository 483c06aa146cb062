# ============================================================================
# spares_stray_flop.tcl
# Deliberate bad input for the spare checks
# ============================================================================

# A scan flop tied low on CLK, D, SI and SE like a spare, with an open
# output, that the spare list does not name. The timing setup check must
# stop on its clock pin.
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] stray_tie]
set flop [odb::dbInst_create $block $master stray_flop_q]
set net [odb::dbNet_create $block stray_low]
[$tie findITerm L] connect $net
foreach pin {CLK D SI SE} {
  [$flop findITerm $pin] connect $net
}
foreach inst [list $tie $flop] {
  $inst setLocation [expr {200 * $dbu}] [expr {round(40.5 * $dbu)}]
  $inst setPlacementStatus PLACED
}
