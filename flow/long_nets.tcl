# ============================================================================
# long_nets.tcl
# SRAM read nets, kept off the lowest layers
# ============================================================================

# Nets on the SRAM read pins
proc long_nets {} {
  global block sram_master long_net_pins
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match $long_net_pins [[$iterm getMTerm] getName]]} {
        lappend nets $net
      }
    }
  }
  if {$nets eq ""} {
    error "no net on the read pins $long_net_pins of $sram_master"
  }
  return [lsort -unique $nets]
}

# The layer range of a single net is the router's own command, which the
# hook named by NET_LAYER_HOOK gives as keep_nets_on_layers. The stage stops
# without it, so that no build loses the range unnoticed.
proc keep_long_nets_up {} {
  global long_net_layers long_net_range
  if {!$long_net_range} {
    puts "long nets: layer range off (long_net_range 0), the SRAM read nets route on any layer"
    return
  }
  if {[info commands keep_nets_on_layers] eq ""} {
    if {![info exists ::env(NET_LAYER_HOOK)]} {
      error "NET_LAYER_HOOK names no script with keep_nets_on_layers, so the read nets would route on any layer"
    }
    source $::env(NET_LAYER_HOOK)
  }
  set nets [long_nets]
  keep_nets_on_layers $nets $long_net_layers
  puts "long nets: [llength $nets] SRAM read nets kept on $long_net_layers"
}
