# ============================================================================
# net_layers.tcl
# laypnr's layer range for single nets
# ============================================================================

# flow/long_nets.tcl calls this in the routing stages. set_net_routing keeps
# the range for the global and detailed router and for repairs, and passes it
# on to the nets behind a new buffer. Ways into pins may leave it.
proc keep_nets_on_layers {nets layers} {
  set sta_nets [lmap net $nets {sta::db_net_to_sta $net}]
  if {[llength $sta_nets] != [llength $nets] || "NULL" in $sta_nets} {
    error "keep_nets_on_layers: not every net is known to the timer"
  }
  set_net_routing -layers $layers $sta_nets
}
