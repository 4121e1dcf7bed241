# ==================================================================
# timing_load.tcl    one corner and mode of a saved layout
# ==================================================================

# Sourced by the timing checks, from the repository root. The layout,
# corner and mode come in CHECK_* variables of the environment.

foreach name {CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_CLOCKS CHECK_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set parasitics $::env(CHECK_PARASITICS)
set estimated [expr {$parasitics in {placement global_routing}}]

# Estimates need the placement, so they read the DEF. Extracted
# parasitics are read onto the netlist instead, because the SPEF reader
# takes a slash in a flat name from the DEF for a level of hierarchy and
# leaves most nets unannotated.
set layout_variable [expr {$estimated ? "CHECK_DEF" : "CHECK_NETLIST"}]
if {![info exists ::env($layout_variable)] || $::env($layout_variable) eq ""} {
  error "$layout_variable is not set"
}
set layout $::env($layout_variable)
foreach path [concat $layout $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}
if {!$estimated && ![file isfile $parasitics]} {
  error "$parasitics is missing"
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# ------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$estimated} {
  read_def $layout
} else {
  read_verilog $layout
  link_design tdec
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The parasitics come before the constraints, because the port budgets
# count from the mean clock arrival that the constraints measure.
if {$estimated} {
  source flow/settings.tcl
  source $::env(CHECK_RC)
  set_routing_layers -signal $signal_layers -clock $signal_layers
  # The global router leaves a routed net alone, so the wires of a
  # routed layout are dropped first. The layout is never saved here.
  if {$parasitics eq "global_routing"} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    source flow/long_nets.tcl
    assign_long_net_layers

    # The route stage reads its constraints before the global route, which
    # picks layers by slack; the estimate must see the same routes.
    estimate_parasitics -placement
    set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
    read_sdc $::env(CHECK_SDC)
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    global_route
  }
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics

  # A net left without parasitics would be timed as a bare pin load.
  # Tie cells and outputs that drive nothing are the only ones allowed.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count} {
      error "$count drivers of $parasitics are partly unannotated"
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net]
      if {([llength $loads] || [llength $ports]) && [get_property $pin lib_pin_name] ni {HI LO}} {
        puts "unannotated: $name"
        incr bare
      }
    }
  }
  if {$bare} {
    error "$bare loaded nets have no parasitics in $parasitics"
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

switch -- $::env(CHECK_CLOCKS) {
  ideal {
    set ::clock_tree_built 0
  }
  propagated {
    set ::clock_tree_built 1
  }
  default {
    error "CHECK_CLOCKS is '$::env(CHECK_CLOCKS)', not ideal or propagated"
  }
}
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree, the clock as placement planned it
  source flow/settings.tcl
  source flow/clock_plan.tcl
  plan_clock_arrival
}
