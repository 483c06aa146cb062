# ============================================================================
# views_ports.tcl
# Port groups and their worst slacks
# ============================================================================

# Each group lists the ports of one interface and the side of the block
# that its paths start or end on.
proc port_groups {} {
  return [list \
    ingress_in  -from [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}] \
    ingress_out -to   [get_ports s_axis_tready] \
    egress_in   -from [get_ports m_axis_tready] \
    egress_out  -to   [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}] \
    ring_in     -from [get_ports {ring_in_valid ring_in_data[*]}] \
    ring_out    -to   [get_ports {ring_out_valid ring_out_data[*]}] \
    reset       -from [get_ports {core_rst_n ring_rst_n}] \
    scan_in     -from [get_ports {scan_in[*]}] \
    scan_out    -to   [get_ports {scan_out[*]}]]
}

# {group side} to the worst slack in ps, or none where no path is timed.
proc group_slacks {scene} {
  set slacks [dict create]
  foreach {group direction ports} [port_groups] {
    foreach side {max min} {
      set worst none
      foreach end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -scenes $scene] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      dict set slacks [list $group $side] $worst
    }
  }
  return $slacks
}

# Shortest core_clk period that the block's own paths allow, in ps. The model
# carries it on its clock pin, and it follows the grade's setup uncertainty,
# so it tells one grade's model from the other's.
proc core_clk_min_period {scene} {
  with_output_to_variable text { report_clock_min_period -clocks core_clk -scenes $scene }
  if {![regexp {core_clk\s+period_min\s*=\s*(-?[0-9.]+)} $text -> period]} {
    error "no minimum period of core_clk in: $text"
  }
  return [format %.2f $period]
}
