# ============================================================================
# worst_paths.tcl
# Stage delays of chosen paths on sign-off parasitics
# ============================================================================

set liberty_files [split [string trim $::env(WORST_LIBERTY)] \n]
set netlist       $::env(WORST_NETLIST)
set spef          $::env(WORST_SPEF)
set sdc_files     [split [string trim $::env(WORST_SDC)] \n]
set path_list     $::env(WORST_PATH_LIST)
set report        $::env(WORST_REPORT)

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach file $liberty_files { read_liberty $file }
read_verilog $netlist
link_design $::env(WORST_TOP)
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree, which
# the SDC reads back once the clock tree flag is set.
set ::clock_tree_built 1
foreach file $sdc_files { source $file }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrivals asked for by the SDC leave reduced net models behind that miss
# the port loads set after them, so the parasitics are read once more.
read_spef $spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc path_point {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return [list port $port] }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return [list pin $pin] }
    error "no port or pin named $name"
}

set list_channel [open $path_list r]
set report_channel [open $report w]
while {[gets $list_channel line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line \t] side start end
    lassign [path_point $start] start_kind start_object
    lassign [path_point $end] end_kind end_object

    # A register or macro starts from its instance, through the output pin
    # that the sign-off named, so that the launch clock is kept.
    if {$start_kind eq "port"} {
        set from [list -from $start_object]
    } else {
        set from [list -from [get_cells -of_objects $start_object] -through $start_object]
    }

    puts $report_channel "path\t$side\t$start\t$end"
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$from -to $end_object -group_path_count 1 \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3
    puts $report_channel [sta::redirect_string_end]
    puts $report_channel "end_path"
    flush $report_channel
}
close $list_channel

# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------

# The SDC's helper picks the register nearest the mean clock arrival as the
# reference pin of every port budget. Both sessions' picks and their arrivals
# are written, since a different pick moves every port path's slack.
set sdc_copy [file rootname $report].sdc
write_sdc -no_timestamp $sdc_copy
set sdc_channel [open $sdc_copy r]
set own_references {}
foreach line [split [read $sdc_channel] \n] {
    if {[regexp {get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set own_references "$clock $pin" 1
    }
}
close $sdc_channel

set arrival_pins [split [string trim $::env(WORST_REFERENCE)] \n]
foreach key [dict keys $own_references] {
    lassign $key clock pin
    puts $report_channel "own_reference\t$clock\t$pin"
    lappend arrival_pins $pin
}
foreach pin [lsort -unique $arrival_pins] {
    if {$pin eq ""} continue
    puts $report_channel "arrival\t$pin"
    sta::redirect_string_begin
    report_arrival -digits 3 [get_pins $pin]
    puts $report_channel [string trim [sta::redirect_string_end]]
    puts $report_channel "end_arrival"
}
puts $report_channel "end_session"
close $report_channel
