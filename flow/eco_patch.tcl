# ==================================================================
# eco_patch.tcl    functional ECO on the signed-off layout
# ==================================================================
#
# The stage runs in one session, in six steps, each a file of its own:
#
#   eco_read.tcl    the base layout's timing and clock trees, the plan
#                   (flow/eco_plan.py: the patched synthesis matched
#                   against the base netlist, and the written change)
#   eco_change.tcl  new cells and nets, removed base cells, the change
#                   joined to base nets, dead base cells swept
#   eco_place.tcl   new cells placed by their connections with every base
#                   cell held, legalized, and the trees behind new gates
#   eco_clock.tcl   new sinks joined to the base clock trees
#   eco_scan.tcl    new flops stitched into the scan chains
#   eco_route.tcl   repair of new cells and nets, incremental global and
#                   detailed routing, one repair round on routed wires,
#                   and the final steps of the base flow
#
# Procedures that several steps use stand in eco_procs.tcl.

source flow/settings.tcl
set_thread_count $route_threads

set eco    $::env(ECO_NAME)
set prefix ${eco_name_prefix}${eco}_
set out    $::env(FLOW_DIR)/$eco

set base_db $::env(ECO_BASE_DIR)/final.odb
if {[info exists ::env(ECO_BASE_DB)]} {
  set base_db $::env(ECO_BASE_DB)
}
if {[file normalize $base_db] ne [file normalize $::env(FLOW_DIR)/base.odb]} {
  file copy -force $base_db $::env(FLOW_DIR)/base.odb
}
set input_db base.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/long_nets.tcl

# The shift scenes have corners of their own without wire values, and
# the placement estimate does nothing while a corner lacks them. New
# nets have no global route until the incremental route ends, so they
# take the slow and fast corners' values.
set rc_file [open $::env(FLOW_RC)]
set rc_text [read $rc_file]
close $rc_file
eval [string map {"-corner slow " "-corner shift_slow " "-corner fast " "-corner shift_fast "} $rc_text]
set_dont_use [get_lib_cells [read_list $::env(FLOW_DONT_USE)]]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/eco_procs.tcl
foreach step {read change place clock scan route} {
  source flow/eco_$step.tcl
}
