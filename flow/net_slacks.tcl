# ============================================================================
# net_slacks.tcl
# Worst setup slack of every signal net of a stage
# ============================================================================

set stage_input $::env(SLACK_STAGE)
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Slack at the driver
# ----------------------------------------------------------------------------

# The driver's slack is the worst of every path through the net, in the
# first scene of func (slow). A net without a driver or a timed path gets
# inf, so that every signal net is listed.
set stream [open $::env(SLACK_FILE) w]
puts $stream "net\tdriver\tslack_ps"
set listed 0
set timed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set driver_name none
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
        set driver_name [$bterm getName]
        break
      }
    }
  }
  set slack inf
  if {$driver ne ""} {
    set value [get_property [sta::db_to_sta $driver] slack_max]
    if {$value ne "" && abs($value) < 1e20} {
      set slack [format %.2f $value]
      incr timed
    }
  }
  puts $stream "[$net getName]\t$driver_name\t$slack"
  incr listed
}
close $stream
puts "net slacks: $listed signal nets, $timed of them timed, in $::env(SLACK_FILE)"
