# ==================================================================
# route.tcl    global routing, repair, antennas and detailed routing
# ==================================================================

source flow/settings.tcl
set_thread_count $route_threads

set input_db cts.odb
set ::clock_tree_built 1
source flow/load.tcl
set_dont_use [get_lib_cells [read_list $::env(FLOW_DONT_USE)]]
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/long_nets.tcl

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# The placer never sees these adjustments: read there, they inflate the
# cells of a flat block and pack the rest.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_cells -left 1 -right 1
puts "report: [assign_long_net_layers] nets over $long_net_length um kept to $long_net_layers"

# Setup on one set of wire values
# With wire values that differ between corners, the router estimates a
# global route as wires between gcell centres plus a met1 wire from every
# pin to its centre, which counted 151 mm of clock wire against 128 mm
# drawn. With one set it takes taut routes whose capacitance is weighted
# by crowding, which is what the RC check judges and the capacitance fit
# fits. Setup is repaired on the max rules at every corner, and hold on
# each corner's own.
source $::env(FLOW_RC_SETUP)
global_route -congestion_report_file $::env(FLOW_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
puts [format "report: global route, setup %.3f ns" [sta::worst_slack -max]]

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design_around_chains
repair_timing -setup -setup_margin $route_setup_margin {*}$::env(FLOW_REPAIR_OPTIONS)

# Hold misses left after the tree are tens of ps at the fast corner, and
# a delay cell that mends one adds over 1 ns at the slow corner, so this
# repair pads with buffers alone
source $::env(FLOW_RC)
estimate_parasitics -global_routing
puts [format "report: hold on each corner's wire values %.3f ns" [sta::worst_slack -min]]
set delay_cells [get_lib_cells -quiet $route_hold_barred]
set_dont_use $delay_cells
repair_timing -hold -hold_margin $route_hold_margin
unset_dont_use $delay_cells
detailed_placement

# Repair splits and moves long nets. The RC check assigns layers again on
# the final placement, so the route does the same before its last update.
assign_long_net_layers
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
set hold_slack [sta::worst_slack -min]
source $::env(FLOW_RC_SETUP)
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "report: repaired on global routes, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# Clock nets take diodes only, since a load gate or repeater there would
# be a cell outside the clock lists on the tree. Long clock nets on the
# upper layers gave such a gate on a macro clock net. Nets that earlier
# stages keep from repair (macro pin drivers, spare ties) are left out of
# both lists, so that their mark outlasts this step.
set clock_nets {}
set other_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    lappend other_nets [$net getName]
  }
}
set_dont_touch [get_nets $clock_nets]
repair_antennas $diode_cell -ratio_margin $antenna_margin
unset_dont_touch [get_nets $clock_nets]
set_dont_touch [get_nets $other_nets]
repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
unset_dont_touch [get_nets $other_nets]
check_placement -verbose -report_file_name $::env(FLOW_DIR)/route_legality.rpt

# Detailed routing of a layout that misses by far only costs time
if {$setup_slack < $route_start_slack} {
  error [format "setup slack %.3f ns on global routes is below %.3f ns" $setup_slack $route_start_slack]
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

detailed_route \
  -output_drc $::env(FLOW_DIR)/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations \
  -verbose 1

# A report that holds text but no marker line was not understood
set markers 0
set lines   0
if {[file exists $::env(FLOW_DIR)/route_drc.rpt]} {
  set report [open $::env(FLOW_DIR)/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string trim $line] ne ""} {
      incr lines
    }
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
if {$lines && !$markers} {
  error "route_drc.rpt has $lines lines and no marker"
}
set antenna_nets [check_antennas -report_file $::env(FLOW_DIR)/route_antenna.rpt]
puts "report: router markers $markers, antenna violations $antenna_nets"
puts "report: long nets off their layers [nets_off_layers]"

# ------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------

# Every macro signal pin on a net with another pin must have wire, the
# port 1 ties too. The port 1 read data is left open.
set bare_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "unrouted: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      incr bare_pins
    }
  }
}
puts "report: unrouted macro pins $bare_pins"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def

if {$markers || $antenna_nets || $bare_pins} {
  error "$markers router markers, $antenna_nets antenna violations, $bare_pins unrouted macro pins"
}
