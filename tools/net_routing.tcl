# ==================================================================
# net_routing.tcl    layer ranges of single nets in the router
# ==================================================================

# The flow's OpenROAD commands set one layer range for all signal nets
# and one for all clock nets, so the router's own command holds chosen
# nets to theirs. Sourced by flow/long_nets.tcl.

proc keep_net_layers {nets free_nets layers} {
  set_net_routing -reset [get_nets $free_nets]
  set_net_routing -layers $layers [get_nets $nets]
}

# Nets whose drawn wire or global route leaves their range
proc nets_off_layers {} {
  with_output_to_variable net_routing {report_net_routing -violators}
  set count 0
  foreach line [lrange [split $net_routing \n] 1 end] {
    if {[string trim $line] ne ""} {
      incr count
    }
  }
  return $count
}
