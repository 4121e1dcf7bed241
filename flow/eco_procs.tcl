# ==================================================================
# eco_procs.tcl    procedures that the ECO steps share
# ==================================================================

# ------------------------------------------------------------------
# Common
# ------------------------------------------------------------------

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_gate {master} {
  foreach pattern $::clock_gate_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Base timing
# ------------------------------------------------------------------

proc worst_slacks {} {
  set slacks {}
  foreach scene {slow fast shift_slow shift_fast} {
    set setup_path [lindex [find_timing_paths -corner $scene -path_delay max -sort_by_slack] 0]
    set hold_path  [lindex [find_timing_paths -corner $scene -path_delay min -sort_by_slack] 0]
    dict set slacks $scene [list [get_property $setup_path slack] [get_property $hold_path slack]]
  }
  return $slacks
}

# Late arrival at each register of a clock, gates left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![regexp {__s?dlclkp_} [get_property $cell ref_name]]} {
      dict set arrivals [plain_name [get_full_name $cell]] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# ------------------------------------------------------------------
# Clock trees of the base
# ------------------------------------------------------------------

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::new_set [[$iterm getInst] getName]]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc pin_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# ------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------

proc plan_net {name} {
  if {![dict exists $::plan_nets $name]} {
    while {[$::block findNet ${::prefix}n[incr ::net_count]] ne "NULL"} {}
    dict set ::plan_nets $name [odb::dbNet_create $::block ${::prefix}n$::net_count]
  }
  return [dict get $::plan_nets $name]
}

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

proc buffer_kind {master} {
  if {![dict exists $::buffer_kinds $master]} {
    set cells [get_lib_cells -quiet */$master]
    set kind ""
    if {[llength $cells] && [get_property [lindex $cells 0] is_buffer]} {
      set kind buffer
    } elseif {[llength $cells] && [get_property [lindex $cells 0] is_inverter]} {
      set kind inverter
    }
    dict set ::buffer_kinds $master $kind
  }
  return [dict get $::buffer_kinds $master]
}

proc leaf_root {net_name} {
  set leaf [dict get $::leaves $net_name]
  switch [lindex $leaf 0] {
    instance {
      lassign $leaf kind name pin
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "leaf $name is not in the base layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "leaf $name has no pin $pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "${::prefix}[plain_name [$inst getName]]_$pin"]
      }
      return [list [$iterm getNet] [centre $inst] 0]
    }
    port {
      set bterm [$::block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "leaf port [lindex $leaf 1] is not in the base layout"
      }
      lassign [$bterm getFirstPinLocation] found x y
      return [list [$bterm getNet] [list $x $y] 1]
    }
  }
  error "leaf $net_name has no root"
}

proc leaf_copies {net_name} {
  if {[dict exists $::copy_cache $net_name]} {
    return [dict get $::copy_cache $net_name]
  }

  # The plan lists every base net equal to a signal, so each is a copy
  set leaf [dict get $::leaves $net_name]
  if {[lindex $leaf 0] eq "net"} {
    set copies {}
    foreach name [lrange $leaf 1 end] {
      set net [$::block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "no base net $name"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "base net $name has no driver"
      }
      lappend copies [list $net [centre [$driver getInst]]]
    }
    dict set ::copy_cache $net_name $copies
    return $copies
  }
  lassign [leaf_root $net_name] root location port
  set copies {}
  set level [list [list $root $location 0]]
  for {set depth 0} {[llength $level] && $depth < 64} {incr depth} {
    set next {}
    foreach item $level {
      lassign $item net location inverted
      if {!$inverted && (!$port || $depth)} {
        lappend copies [list $net $location]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [buffer_kind [[$inst getMaster] getName]]
        if {![$iterm isInputSignal] || $kind eq ""} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [centre $inst] [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        }
      }
    }
    set level $next
  }
  if {![llength $copies]} {
    error "leaf $net_name has no copy to join"
  }
  dict set ::copy_cache $net_name $copies
  return $copies
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# The copy whose driver lies nearest, among those with room for a load.
# A copy that feeds a macro pin is taken last, since its wire already
# runs far and a macro input has little slew to spare.
proc nearest_copy {copies location} {
  set best ""
  foreach item $copies {
    lassign $item net driver
    set distance [span $driver $location]
    if {[load_count $net] >= $::max_fanout} {
      set distance [expr {$distance + 1e9}]
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set distance [expr {$distance + 1e9}]
        break
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------

proc has_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc real_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [has_output [[$iterm getInst] getMaster]]} {
      incr loads
    }
  }
  return $loads
}

# Registers, macros, cells of a clock tree, taps, port buffers and cells
# that drive a port are never swept. Repair also buffers data with clock
# cells (rebuffer*), so a tree cell is known by its nets, not its master.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![has_output $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" ||
        ([$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]])} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

proc point {item} {
  lassign $item kind value
  if {$kind eq "fixed"} {
    return $value
  }
  return [dict get $::position $value]
}

# Nets of a tree below a net, through clock buffers only, trunk left out
proc tree_below {root} {
  set nets {}
  set level [list $root]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set name [$net getName]
      if {![dict exists $::tree_nets $name] || ![dict get $::tree_nets $name trunk]} {
        lappend nets $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::clock_masters && [[$iterm getMTerm] getName] eq "A"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc net_span {net location} {
  return [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {span [centre [$iterm getInst]] $location}]]
}

proc tree_arrival {net} {
  set name [$net getName]
  if {![dict exists $::tree_nets $name]} {
    return ""
  }
  return [dict get $::tree_nets $name arrival]
}

# Each candidate is joined in turn and timed on global routes. One whose
# sinks would pass the tree builder's sink slew loses to any that keeps
# within it, and among those that all pass it the least slew wins. A base
# register counts at its base arrival plus the shift that the join gives
# it, and a new sink at the base arrival of the joined net plus its own
# delay behind it, so that the estimate's offset from the extraction
# cancels. The join that keeps the spread inside the base range wins,
# then the one that shifts the base registers least.
proc try_joins {iterm candidates sinks clock} {
  lassign [dict get $::base_range $clock] low high
  estimate_parasitics -global_routing
  set before [register_arrivals $clock]
  set net_before {}
  foreach net $candidates {
    dict set net_before [$net getName] [mean [pin_arrivals [load_pins $net]]]
  }
  set best ""
  foreach net $candidates {
    $iterm connect $net

    # The new wire has no global route yet, so the sink slew is taken on
    # the placement estimate, against the tree builder's sink limit
    estimate_parasitics -placement
    set slew 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $load] slew_max])}]
      }
    }
    set slow_sink [expr {$slew > $::clock_tap_sink_slew}]

    estimate_parasitics -global_routing
    set shift 0.0
    set predicted {}
    dict for {cell arrival} [register_arrivals $clock] {
      if {[dict exists $before $cell] && [dict exists $::base_arrivals $cell]} {
        set change [expr {$arrival - [dict get $before $cell]}]
        set shift [expr {max($shift, abs($change))}]
        lappend predicted [expr {[dict get $::base_arrivals $cell] + $change}]
      }
    }
    set offset [expr {[tree_arrival $net] - [dict get $net_before [$net getName]]}]
    set sink_values [lmap pin $sinks {expr {[get_property $pin arrival_max_rise] + $offset}}]
    set all [concat $predicted $sink_values]
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    set overflow [expr {max(0.0, $spread - ($high - $low))}]
    set sink_low  [tcl::mathfunc::min {*}$sink_values]
    set sink_high [tcl::mathfunc::max {*}$sink_values]
    puts [format "report: clock trial %s on %s, new sinks %.3f to %.3f ns, base shifted up to %.3f ns, spread %.3f ns, sink slew %.3f ns" \
      [[$iterm getInst] getName] [$net getName] $sink_low $sink_high $shift $spread $slew]
    if {$best eq "" || $slow_sink < [lindex $best 5] ||
        ($slow_sink && [lindex $best 5] && $slew < [lindex $best 6]) ||
        (!$slow_sink && ![lindex $best 5] && $overflow < [lindex $best 1]) ||
        (!$slow_sink && ![lindex $best 5] && $overflow == [lindex $best 1] && $shift < [lindex $best 2])} {
      set best [list $net $overflow $shift $sink_low $sink_high $slow_sink $slew]
    }
    $iterm disconnect
  }
  $iterm connect [lindex $best 0]
  return $best
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc chain_length {items} {
  return [llength [lsearch -all -index 0 -exact $items cell]]
}

proc balanced {lengths} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  return [expr {100.0 * ($longest - $shortest) / $longest <= $::scan_balance || $longest - $shortest <= 1}]
}

# The clock port above a clock pin, through new gates and their trees
proc clock_root {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::tree_nets [$net getName]]} {
      return [dict get $::tree_nets [$net getName] root]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] in $::clock_masters} {
      set iterm [$driver_inst findITerm A]
    } else {
      set iterm [$driver_inst findITerm $::clock_gate_in]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

# Where the patch sits, against its own module and the ports it reads
proc quantile {values share} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, so repair and
# routing repeat until the check is clean
proc route_rounds {label} {
  for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
    detailed_route \
      -output_drc ${::out}_route_drc.rpt \
      -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
      -top_routing_layer [lindex [split $::signal_layers -] 1] \
      -droute_end_iter $::route_iterations \
      -verbose 1
    set antenna_nets [check_antennas]
    puts "report: $label route round $round, antenna violations $antenna_nets"
    if {!$antenna_nets} {
      break
    }
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
  }
}
