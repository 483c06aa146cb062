# ============================================================================
# power.tcl
# Power of one layout stage on the workload's activity
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set report_base  $::env(POWER_REPORT)

# ----------------------------------------------------------------------------
# Libraries at the power corner
# ----------------------------------------------------------------------------

set power_corner TT
foreach vt $vt_flavors {
  foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${power_corner}_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Port budgets count from the clock tree once it is built.
if {$::env(POWER_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are extracted, globally routed ones priced on their guides,
# and placed ones estimated as their own stage estimates them.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$wired > 0} {
  set parasitics extracted
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$guided > 0} {
  set parasitics "global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
puts "parasitics: $parasitics ($wired nets routed, $guided with guides only)"

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The simulator's activity file lists the nets of the top scope, not the
# pins of the cells, and read_saif matches such nets to ports only. Each net
# is therefore set on its driver here, and the loads take it from there.
# Time at X counts neither high nor low.
set stream [open $::env(POWER_ACTIVITY)]
set duration 0
set depth 0
set drivers 0
set inputs 0
set unknown {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[string match "(INSTANCE *" $line]} {
    incr depth
    continue
  }
  if {$line eq ")"} {
    continue
  }
  if {$depth != 2 || ![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $line \
        -> name low high toggles]} {
    continue
  }
  if {$low + $high == 0} {
    continue
  }
  # Escaped dots are part of a flat name, and escaped brackets are either
  # that or a bus bit.
  set name [string map {\\. .} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    lappend unknown $name
    continue
  }
  set density [expr {double($toggles) / $duration}]
  set duty [expr {double($high) / ($low + $high)}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
      break
    }
  }
  if {$driver ne ""} {
    set_power_activity -pins [get_pins $driver] -density $density -duty $duty
    incr drivers
    continue
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![string match *_clk [$bterm getName]]} {
      set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
      incr inputs
    }
  }
}
close $stream
if {$duration == 0} {
  error "$::env(POWER_ACTIVITY) holds no duration"
}
puts "activity: $drivers drivers and $inputs inputs over [expr {$duration / 1000.0}] ns,\
  [llength $unknown] nets not in the database"
if {[llength $unknown] > 0} {
  puts "first nets not found: [lrange $unknown 0 4]"
  error "the activity file names nets that the database lacks"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_power -digits 4
report_power -format json -digits 6 > $report_base.json
report_power -instances [get_cells *] -format json -digits 6 > ${report_base}_instances.json

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr macros
  }
}
set stream [open ${report_base}_source.txt w]
puts $stream "database\t$::env(POWER_DB)"
puts $stream "constraints\t$::env(POWER_SDC)"
puts $stream "activity\t$::env(POWER_ACTIVITY)"
puts $stream "parasitics\t$parasitics"
puts $stream "corner\t$power_corner"
puts $stream "macros\t$sram_master $macros"
close $stream
