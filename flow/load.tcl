# ==================================================================
# load.tcl    design, libraries and constraints of a layout stage
# ==================================================================

read_db $::env(FLOW_DIR)/$input_db
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]

proc read_list {path} {
  set names {}
  set list_file [open $path]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names {*}$line
    }
  }
  close $list_file
  return $names
}

# ------------------------------------------------------------------
# Constraints and wire model
# ------------------------------------------------------------------

# Both modes hold the scan enable constant, and a constant net gets no
# slew repair, yet the enable switches between shift and capture and
# sign-off judges its tree. Mode func leaves it free in the flow, and
# untimed, since it changes only between tester phases.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -from [get_ports $::scan_enable_port]
}

# Shift mode only once the clock trees exist
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc -mode func $sdc
  }
  free_scan_enable
  set macros [get_cells -hierarchical -filter "ref_name == $::sram_cell"]
  set_max_capacitance $::sram_read_cap_limit [get_pins -of_objects $macros -filter "direction == output"]
  if {$::clock_tree_built} {
    foreach sdc $::env(FLOW_SHIFT_SDC) {
      read_sdc -mode shift $sdc
    }
    define_scene shift_slow -mode shift -liberty $::env(FLOW_SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FLOW_FAST_LIBS)
    set_mode func
  }
}

read_constraints
source $::env(FLOW_RC)
foreach setting $::env(FLOW_TOOL_SETTINGS) {
  {*}$setting
}

# Nets of the repeater chains that placement keeps, from each chain's
# source on
proc chain_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && [regexp {__(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Design repair without the kept chains, which hold padding still reaches
proc repair_design_around_chains {} {
  set nets [chain_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_design
  foreach net $nets {
    $net setDoNotTouch 0
  }
  puts "report: design repaired around [llength $nets] nets of kept repeater chains"
}
