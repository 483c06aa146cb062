# ============================================================================
# views_netlist_check.tcl
# Netlist read back against the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_connections.tcl]
set platform_dir $::env(PLATFORM_DIR)
set netlist_file $::env(VIEW_FILE)

# ----------------------------------------------------------------------------
# Netlist as the top reads it
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_verilog $netlist_file
link_design $design_name

set read_file $::env(REPORTS_DIR)/connections_read.txt
write_connections $read_file {}

# ----------------------------------------------------------------------------
# Comparison with the database
# ----------------------------------------------------------------------------

proc line_set {file_name} {
  set file [open $file_name]
  set lines [dict create]
  foreach line [split [string trim [read $file]] \n] {
    dict set lines $line 1
  }
  close $file
  return $lines
}

set database [line_set $::env(CONNECTIONS_FILE)]
set netlist  [line_set $read_file]
set counts [dict create]
foreach {from to label} [list $database $netlist "only in the database" $netlist $database "only in the netlist"] {
  set missing 0
  dict for {line _} $from {
    if {![dict exists $to $line]} {
      if {[incr missing] <= 5} {
        puts "$label: [string range $line 0 200]"
      }
    }
  }
  dict set counts $label $missing
}

set kinds [dict create instance 0 net 0 port 0]
dict for {line _} $database {
  dict incr kinds [lindex $line 0]
}
puts [format "database: %d instances, %d nets, %d ports; %d lines only in the database, %d only in the netlist" \
  [dict get $kinds instance] [dict get $kinds net] [dict get $kinds port] \
  [dict get $counts "only in the database"] [dict get $counts "only in the netlist"]]
if {[dict get $counts "only in the database"] + [dict get $counts "only in the netlist"] > 0} {
  error "[file tail $netlist_file] does not match the database"
}
puts "netlist read-back: [file tail $netlist_file] matches the database"
