# ============================================================================
# synth.tcl
# gatesyn script for the rs_encoder netlist
# ============================================================================

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform   $::env(PLATFORM_DIR)
set vt_list    $::env(SYNTH_VT)
set slvt_limit 0.25

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library read sets the units (ps, fF), and the SRAM's view in ns
# comes last.
foreach vt $vt_list {
    set tag ${vt}VT
    foreach file [list asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz     \
                       asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz     \
                       asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
                       asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
                       asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/$file
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_64x256.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Scan insertion swaps each flop for the scan flop of the same pins, and
# SDFHx1 has QN only, so DFFHQNx1 is the one register cell allowed here.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* \
                   DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*]

# The full adder's sum output has one weak size and drove the lane XOR trees
# into the placed product registers 300 ps late, so XOR2 cells take its place.
set_dont_use [list FAx1_ASAP7*]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top rs_encoder {*}$rtl_files

# Registers keep their names, value and number, so that the sign-off RTL
# check can pair them with the source.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Optimized flat, then grouped back into the units so that every cell name
# starts with its unit's instance path.
set_keep_hierarchy -all -across
link_design

# A clock gate whose enable turns constant would otherwise be swept.
set clock_gates {}
foreach cell [get_cells *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/rs_encoder.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results               > $out_dir/results.rpt
report_cell_usage            > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate              > $out_dir/estimate.rpt

# Worst paths of the lane, crossbar and register cones, one file each
foreach {cone from to} {
    product   u_unit_*/gen_lane*u_lane/operand_x_q*  u_unit_*/gen_lane*u_lane/product_q*
    operand   {}                                     u_unit_*/gen_lane*u_lane/operand_*
    butterfly {}                                     {u_unit_*/gen_lane*u_lane/result_* u_unit_*/gen_lane*u_lane/accumulator_*}
    select    u_read_xbar/*                          {}
    registers {}                                     u_regs/*
} {
    set bounds {}
    if {$from ne ""} { lappend bounds -from [get_cells $from] }
    if {$to ne ""}   { lappend bounds -to [get_cells $to] }
    report_checks -path_count 5 {*}$bounds > $out_dir/cone_$cone.rpt
}
write_register_record          $out_dir/registers.tsv

# Cell count by unit
set units {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^([^./]+)[./]} [get_full_name $cell] -> unit]} {
        set unit (top)
    }
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 flops 0 slvt 0 area 0.0}
    }
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit flops [expr {[dict get $units $unit flops] + [string match DFF* $master]}]
    dict set units $unit slvt  [expr {[dict get $units $unit slvt]  + [string match *_SL $master]}]
    dict set units $unit area  [expr {[dict get $units $unit area]  + [get_property $cell area]}]
}

set totals {cells 0 flops 0 slvt 0 area 0.0}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-24s %8s %8s %8s %10s" unit cells flops slvt area_um2]
foreach unit [lsort [dict keys $units]] {
    set counts [dict get $units $unit]
    puts $report [format "%-24s %8d %8d %8d %10.1f" $unit {*}[dict values $counts]]
    foreach key {cells flops slvt area} {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $counts $key]}]
    }
}
puts $report [format "%-24s %8d %8d %8d %10.1f" total {*}[dict values $totals]]
set slvt_share [expr {double([dict get $totals slvt]) / max(1, [dict get $totals cells])}]
puts $report [format "slvt_share %.3f (at most %.2f)" $slvt_share $slvt_limit]
close $report

if {$slvt_share > $slvt_limit} {
    error [format "SLVT cells are %.1f%% of the netlist, over the %.0f%% limit" \
               [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
