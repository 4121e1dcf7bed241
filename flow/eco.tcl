# ==================================================================
# eco.tcl    timing ECO on the routed layout
# ==================================================================

source flow/settings.tcl
set_thread_count $route_threads

set input_db final.odb
set ::clock_tree_built 1
source flow/load.tcl
set_dont_use [get_lib_cells [read_list $::env(FLOW_DONT_USE)]]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Sign-off's own extraction where a timing run of this layout has left
# it, else the router's. A file older than the final DEF belongs to an
# earlier layout.
set spef_found 0
set layout_time [file mtime $::env(FLOW_DIR)/final.def]
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  set files [glob -nocomplain $::env(ECO_SPEF_DIR)/*[set eco_spef_$corner]*.spef]
  if {[llength $files] == 1 && [file mtime [lindex $files 0]] > $layout_time} {
    read_spef -corner $scene [lindex $files 0]
    puts "report: $scene parasitics from [lindex $files 0]"
    incr spef_found
  }
}
if {$spef_found < 4} {
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $::env(FLOW_DIR)/eco_before.spef
  read_spef $::env(FLOW_DIR)/eco_before.spef
  puts "report: parasitics from the router's extraction"
}
puts [format "report: before the ECO, setup %.3f ns, hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move in legalization
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_cells -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are rerouted
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "report: ECO added $added cells, resized $resized, rerouted $touched nets"
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, so repair and
# routing repeat until the check is clean
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  detailed_route \
    -output_drc $::env(FLOW_DIR)/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations \
    -verbose 1
  set antenna_nets [check_antennas]
  puts "report: ECO route round $round, antenna violations $antenna_nets"
  if {!$antenna_nets} {
    break
  }
  repair_antennas $diode_cell -ratio_margin $antenna_margin
}

# ------------------------------------------------------------------
# Final steps
# ------------------------------------------------------------------

set_thread_count $threads
set final_stage eco
source flow/final.tcl
