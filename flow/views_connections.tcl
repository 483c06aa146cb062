# ============================================================================
# views_connections.tcl
# Instances and connections of the loaded design
# ============================================================================

# One sorted line for each instance (name and master), each net (its
# instance pins and ports) and each port (direction). Supply nets and the
# masters in skip are left out.
proc write_connections {file_name skip} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $skip} {
      lappend lines "instance [$inst getName] $master"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $skip} {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends "port:[$bterm getName]"
    }
    if {[llength $ends] > 0} {
      lappend lines "net [join [lsort $ends] { }]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend lines "port [$bterm getName] [$bterm getIoType]"
    }
  }
  set file [open $file_name w]
  puts $file [join [lsort $lines] \n]
  close $file
  return [llength $lines]
}
