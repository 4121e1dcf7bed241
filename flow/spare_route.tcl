# ==================================================================
# spare_route.tcl    metal-only ECO: new nets and branches routed alone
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

# Markers in this session are reported, not judged. A held net meets
# the blockages of non-default spacing, a base net's held wiring meets
# the pins that wait on another net, and a via's pad on a waiting pin
# falls short of the minimum area, none of which stays once the splice
# has joined the wiring. The spliced layout is checked whole.
set touched 0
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
      if {[dict exists $routed [string range $source 4 end]]} {
        incr touched
        break
      }
    }
  }
}
if {$lines && !$scratch} {
  error "spare_drc.rpt has $lines lines and no marker"
}
puts "report: scratch markers $scratch, $touched of them on nets routed here"

# Only the wiring routed here leaves this session. The held copies go
# first, since the DEF writer refuses a patch of odd width as a special
# path.
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
foreach {name branch} $branches {
  odb::dbBTerm_destroy [lindex $branch 0]
}
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out/spare_routed.def
