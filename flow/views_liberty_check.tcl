# ============================================================================
# views_liberty_check.tcl
# Timing model read back as the top reads it
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_ports.tcl]
set platform_dir $::env(PLATFORM_DIR)
set work_dir     $::env(REPORTS_DIR)
set corner       $::env(VIEWS_CORNER)
set model_file   $::env(VIEW_FILE)

# The model's arcs are tables over input slew and output load, and the ports
# are timed at 5 fF, between the load points of 2.88 and 23.04 fF. Their
# linear interpolation left the output groups up to 0.6 ps off the block.
set tolerance 2.0

# The minimum period is one figure, not a table, and the grades' differ by
# the 3.125 ps between their setup uncertainties, so it is held closer.
set period_tolerance 0.5

# ----------------------------------------------------------------------------
# Abstract and model
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)
read_liberty $model_file
set library ""
foreach lib [get_libs *] {
  if {[llength [get_lib_cells -quiet [get_name $lib]/$design_name]] > 0} {
    set library [get_name $lib]
  }
}
if {$library eq ""} {
  error "[file tail $model_file] has no cell $design_name"
}
if {$library ne $::env(VIEWS_LIBRARY)} {
  error "[file tail $model_file] holds library $library, not $::env(VIEWS_LIBRARY)"
}

# core_clk minimum period of the model
set file [open $model_file]
set text [read $file]
close $file
set start [string first {pin("core_clk")} $text]
set end [string first "\n    pin(" $text [expr {$start + 1}]]
if {$start < 0 || ![regexp {timing_type : minimum_period;[^\}]*\{\s*values\("(-?[0-9.]+)"\)} \
                       [string range $text $start $end] -> model_period]} {
  error "[file tail $model_file] gives core_clk no minimum period"
}

# ----------------------------------------------------------------------------
# Top with one instance
# ----------------------------------------------------------------------------

# Ports of the top take the names of the model's pins, buses whole.
set directions [dict create]
set indices [dict create]
foreach pin [get_lib_pins $library/$design_name/*] {
  set name [get_name $pin]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend indices $base $index
  }
  dict set directions $base [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
}

set top ${design_name}_top
set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $indices $base]} {
    set bits [dict get $indices $base]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set top_file $work_dir/${top}_$corner.v
set file [open $top_file w]
puts $file "module $top ([join [dict keys $directions] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design_name u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $top_file
link_design $top
set open_pins [get_pins -quiet -filter "direction == input" u_block/*]
foreach pin $open_pins {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    error "[get_full_name $pin] of the top's instance is on no net"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Comparison with the block
# ----------------------------------------------------------------------------

set block [dict create]
set file [open $::env(BLOCK_SLACKS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line group side slack
  dict set block [list $group $side] $slack
}
close $file

set model [group_slacks [get_name [lindex [get_scenes] 0]]]
dict set model {core_clk period} [format %.2f $model_period]
set differ 0
dict for {key slack} $block {
  set read [dict get $model $key]
  set allowed [expr {[lindex $key 1] eq "period" ? $period_tolerance : $tolerance}]
  if {$slack eq "none" || $read eq "none"} {
    set ok [expr {$slack eq $read}]
    set difference "-"
  } else {
    set difference [format %.2f [expr {$read - $slack}]]
    set ok [expr {abs($difference) <= $allowed}]
  }
  puts [format "%-5s %-12s %-4s block %9s  model %9s  difference %6s" \
    [expr {$ok ? "same" : "DIFF"}] {*}$key $slack $read $difference]
  if {!$ok} {
    incr differ
  }
}
if {$differ > 0} {
  error "$differ figures of [file tail $model_file] differ from the block's beyond their tolerance"
}
puts [format "liberty read-back: %s (%s) at %s, %d port group slacks within %.1f ps, core_clk period within %.1f ps" \
  [file tail $model_file] $library $corner [expr {[dict size $block] - 1}] $tolerance $period_tolerance]
