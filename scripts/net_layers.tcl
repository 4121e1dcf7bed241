# ==================================================================
# net_layers.tcl    wire length by layer, drawn and global route
# ==================================================================

# Run twice on one routed layout. LAYERS_STEP drawn measures the wires
# of the DEF. LAYERS_STEP global routes the same layout again as the RC
# check's estimate does (timing_load.tcl with global_routing), measures
# those routes, writes what each net is and, with LAYERS_ESTIMATE set,
# the length on each layer that the estimate itself counts.

foreach name {LAYERS_STEP LAYERS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set out_name $::env(LAYERS_OUT)

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_names {nets} {
  return [lmap net $nets {$net getName}]
}

# ------------------------------------------------------------------
# Drawn wires
# ------------------------------------------------------------------

if {$::env(LAYERS_STEP) eq "drawn"} {
  foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set nets [signal_nets]
  report_wire_length -net [net_names $nets] -detailed_route -verbose -file $out_name.partial
  file rename -force $out_name.partial $out_name
  puts "layers: [llength $nets] nets, drawn lengths written to $out_name"
  exit 0
}

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

if {$::env(LAYERS_STEP) ne "global"} {
  error "LAYERS_STEP is '$::env(LAYERS_STEP)', not drawn or global"
}
if {$::env(CHECK_PARASITICS) ne "global_routing"} {
  error "CHECK_PARASITICS must be global_routing"
}
source scripts/timing_load.tcl

set nets [signal_nets]
report_wire_length -net [net_names $nets] -global_route -verbose -file $out_name.partial
file rename -force $out_name.partial $out_name
puts "layers: [llength $nets] nets, global-route lengths written to $out_name"

# ------------------------------------------------------------------
# Kind of each net
# ------------------------------------------------------------------

# The driver's instance name tells which step put a buffer in
# (max_length, rebuffer, input, output, hold...), and a net with a
# max_length repeater at either end belongs to a repeater chain. A net
# whose every load is a scan data pin, a lockup latch or a scan output
# gate carries only scan data.
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}

set kinds [open $::env(LAYERS_KINDS).partial w]
puts $kinds "# net, driver instance, driver cell, ports, loads, scan loads, repeater, clock"
foreach net $nets {
  set driver_inst "-"
  set driver_cell "-"
  set loads 0
  set scan_loads 0
  set repeater 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match max_length* [$inst getName]]} {
      set repeater 1
    }
    if {[$iterm isOutputSignal]} {
      set driver_inst [$inst getName]
      set driver_cell [[$inst getMaster] getName]
      continue
    }
    incr loads
    if {$pin_name eq "SCD" || [string match scan_lockup_* [$inst getName]] ||
        ([string match scan_out_gate_* [$inst getName]] && $pin_name eq "A")} {
      incr scan_loads
    }
  }
  set ports [llength [$net getBTerms]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_inst [$bterm getName]
      set driver_cell port
    }
  }
  set clock [dict exists $clock_nets [$net getName]]
  puts $kinds [join [list [$net getName] $driver_inst $driver_cell $ports $loads $scan_loads $repeater $clock]]
}
close $kinds
file rename -force $::env(LAYERS_KINDS).partial $::env(LAYERS_KINDS)

# ------------------------------------------------------------------
# Nets of the worst paths
# ------------------------------------------------------------------

# One line a path, in the order of the paths file: its nets, each once
if {[info exists ::env(CHECK_PATHS_FILE)] && $::env(CHECK_PATHS_FILE) ne ""} {
  set paths_file [open $::env(CHECK_PATHS_FILE)]
  set listing [open $::env(LAYERS_PATH_NETS).partial w]
  set path_count 0
  foreach line [split [read $paths_file] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line extracted arrival from_port end_edge start through end
    set path_nets {}
    foreach name [concat [list $start] $through] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        error "pin $name of $::env(CHECK_PATHS_FILE) is not in this layout"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && [get_full_name $net] ni $path_nets} {
        lappend path_nets [get_full_name $net]
      }
    }
    puts $listing [join $path_nets]
    incr path_count
  }
  close $paths_file
  close $listing
  if {!$path_count} {
    error "$::env(CHECK_PATHS_FILE) holds no path"
  }
  file rename -force $::env(LAYERS_PATH_NETS).partial $::env(LAYERS_PATH_NETS)
  puts "layers: nets of $path_count paths written to $::env(LAYERS_PATH_NETS)"
}

# ------------------------------------------------------------------
# Length per layer as the estimate counts it
# ------------------------------------------------------------------

# The router's wire length report adds a gcell to every global-route
# wire, which the estimate does not, and it overstates met2 by a third.
# So each layer in turn gets 1 fF/um and every other none, and the
# estimate's capacitance of a net is then its length on that layer.
if {[info exists ::env(LAYERS_ESTIMATE)] && $::env(LAYERS_ESTIMATE) ne ""} {
  set layers [split $signal_layers -]
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set low  [lsearch -exact $routing [lindex $layers 0]]
  set high [lsearch -exact $routing [lindex $layers 1]]
  if {$low < 0 || $high < $low} {
    error "signal layers $signal_layers are not routing layers"
  }
  foreach layer [lrange $routing $low $high] {
    foreach other $routing {
      set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $::env(LAYERS_ESTIMATE)_$layer.spef
  }
  puts "layers: estimated lengths of [lrange $routing $low $high] written to $::env(LAYERS_ESTIMATE)_*.spef"
}
