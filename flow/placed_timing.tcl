# ============================================================================
# placed_timing.tcl
# Worst path of every endpoint on a placed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set timing_file  $::env(TIMING_FILE)

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# The same files as the flow's stages read (load.tcl), for the two corners of
# the stages from the clock tree on. The SRAM's one view serves both.
define_corners {*}[dict keys $corner_liberty]
dict for {corner tag} $corner_liberty {
  foreach vt $vt_flavors {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

# TIMING_CLOCKS=propagated times a database with its clock trees built, on
# placement parasitics, and the port budgets then count from the tree's mean
# arrival as the SDC reads it back.
set clocks [expr {[info exists ::env(TIMING_CLOCKS)] ? $::env(TIMING_CLOCKS) : "ideal"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]

read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Clocks stay ideal before the tree, as the resize stage times them for its
# own wns. The port budgets then count from the clock edge itself.
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Registers and their clocks
# ----------------------------------------------------------------------------

# Hierarchy in the flat names is escaped in the database. The lines name
# them as the sign-off does, without the backslashes.
proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set channel [open $timing_file.new w]
puts $channel "source\t$::env(PLACED_DB)\t$::env(PLACED_SDC)"
set register_count 0
foreach clock [all_clocks] {
  foreach register [all_registers -edge_triggered -clock $clock -cells] {
    if {[get_property $register ref_name] eq $sram_master} {
      continue
    }
    puts $channel "register\t[plain_name $register]\t[get_name $clock]"
    incr register_count
  }
}

# ----------------------------------------------------------------------------
# Worst path of each endpoint
# ----------------------------------------------------------------------------

# An endpoint can end paths of several groups (a clock's and a set_max_delay
# bound's), so only its least slack is kept.
proc worst_by_endpoint {side scene} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [plain_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
      continue
    }
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    dict set worst $end [list $slack [plain_name [get_property $path_end startpoint]] \
      [expr {$launch eq "" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "" ? "none" : [get_name $capture]}]]
  }
  return $worst
}

set setup [worst_by_endpoint max slow]
set hold  [worst_by_endpoint min fast]

foreach {side paths} [list setup $setup hold $hold] {
  dict for {end entry} $paths {
    lassign $entry slack start launch capture
    puts $channel [format "%s\t%.2f\t%s\t%s\t%s\t%s" $side $slack $start $end $launch $capture]
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# An endpoint with no setup path must be unconstrained, such as a cell
# output that drives nothing. Those are listed, and any other is an error.
set endpoint_count [sta::endpoint_count]
set unconstrained 0
foreach vertex [sta::endpoints] {
  set pin [$vertex pin]
  set name [plain_name $pin]
  if {[dict exists $setup $name]} {
    continue
  }
  if {[llength [find_timing_paths -path_delay max -scenes slow -to $pin]] > 0} {
    close $channel
    error "$name ends a setup path that the search for all endpoints missed"
  }
  puts $channel "unconstrained\t$name"
  incr unconstrained
}
puts [format "endpoints %d: setup %d, hold %d, unconstrained %d; registers %d" \
  $endpoint_count [dict size $setup] [dict size $hold] $unconstrained $register_count]
puts [format "slow setup wns %.2f ps, fast hold wns %.2f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
if {[dict size $setup] + $unconstrained != $endpoint_count} {
  close $channel
  error "[dict size $setup] setup and $unconstrained unconstrained of $endpoint_count timing endpoints"
}
puts $channel "end\t$endpoint_count\t[dict size $setup]\t[dict size $hold]\t$unconstrained\t$register_count"
close $channel
file rename -force $timing_file.new $timing_file
