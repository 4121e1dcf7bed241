# ==================================================================
# spare_route.tcl    metal-only ECO: the changed nets routed alone
# ==================================================================

source flow/settings.tcl
set_thread_count $metal_eco_threads
source flow/spare_hold.tcl
set out $::env(FLOW_DIR)

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_routing_layers -signal $metal_eco_layers
global_route -congestion_report_file $out/spare_congestion.rpt
detailed_route \
  -output_drc $out/spare_drc.rpt \
  -bottom_routing_layer [lindex [split $metal_eco_layers -] 0] \
  -top_routing_layer [lindex [split $metal_eco_layers -] 1] \
  -droute_end_iter $metal_eco_iterations \
  -verbose 1

# Markers between a held net and a blockage of non-default spacing are
# of this session only. A marker counts when a changed net is among its
# sources, and a report that holds text but no marker was not understood.
set markers 0
set scratch 0
set lines   0
set text ""
if {[file exists $out/spare_drc.rpt]} {
  set report [open $out/spare_drc.rpt]
  set text [read $report]
  close $report
}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line ne ""} {
    incr lines
  }
  if {[string match "violation type:*" $line]} {
    incr scratch
  }
  if {[string match "srcs:*" $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      if {[dict exists $changed [string range $source 4 end]]} {
        incr markers
        break
      }
    }
  }
}
if {$lines && !$scratch} {
  error "spare_drc.rpt has $lines lines and no marker"
}
puts "report: [expr {$scratch - $markers}] markers between held wiring and spacing blockages"
set antenna_nets [check_antennas -report_file $out/spare_antenna.rpt]
puts "report: router markers $markers, antenna violations $antenna_nets"
if {$markers || $antenna_nets} {
  error "the changed nets route with $markers markers and $antenna_nets antenna violations"
}

# Only the changed nets' wiring leaves this session. The held copies go
# first, since the DEF writer refuses a patch of odd width as a special
# path.
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out/spare_routed.def
