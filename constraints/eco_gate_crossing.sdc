# ============================================================================
# eco_gate_crossing.sdc
# Request data into the counters' clock gates (release 2.2.1)
# ============================================================================

# Read after a grade's functional constraints, whose ring_registers it
# takes. Release 2.2.1 masks each counter's deferred clear with the ring
# node's held request data, so ring_clk registers now reach core_clk clock
# gate enables, which the grade's crossing bound between registers leaves
# out. The words are held from the request toggle until the acknowledge, so
# the same bound of one core_clk period applies and hold has no meaning. In
# shift mode core_clk is slow and the path is timed on its edges.
set core_gate_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  if {"core_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    lappend core_gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}

# Held request words, bounded by one core_clk period as the registers are
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency \
  -from $ring_registers -to $core_gate_enables
# No hold between the two unrelated clocks
set_false_path -hold -from $ring_registers -to $core_gate_enables
