# ==================================================================
# eco_clock.tcl    ECO step 4: new sinks on the base clock trees
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# A new flip-flop tries the leaf nets of its nearest ungated base
# registers and the nearest nets of its tap's tree. A new gate tries the nets, within reach, whose base arrival
# plus the gate's own delay lies inside its clock's base range, nearest
# first. That delay is measured on the net at the clock pin of the
# nearest base gate.
set joined {}
set reach [expr {$eco_clock_reach * $dbu}]
foreach item $leaf_pins {
  lassign $item iterm net_name is_clock
  if {!$is_clock} {
    continue
  }
  set inst [$iterm getInst]
  set location [centre $inst]
  set root [lindex [leaf_root $net_name] 0]
  set clock [dict get $port_clocks [dict get $tree_nets [$root getName] root]]
  lassign [dict get $base_range $clock] low high
  set candidates [tree_below $root]

  if {![is_gate [[$inst getMaster] getName]]} {
    set nearest {}
    foreach net $candidates {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![is_gate [$master getName]] &&
            ![dict exists $new_set [$load_inst getName]]} {
          lappend nearest [list $net [span [centre $load_inst] $location]]
        }
      }
    }
    set tried {}
    foreach pair [lsort -integer -index 1 $nearest] {
      if {[lindex $pair 0] ni $tried && [llength $tried] < $eco_clock_trials} {
        lappend tried [lindex $pair 0]
      }
    }

    # Any net of the tree within reach is tried too, since the leaves of
    # the nearest free-running registers can end far from a new register
    # that stands among gated ones. A macro's clock net is left to its
    # macro.
    set within {}
    foreach net $candidates {
      set distance [net_span $net $location]
      if {$distance <= $reach && [tree_arrival $net] ne "" && $net ni $tried && ![drives_macro $net]} {
        lappend within [list $net $distance]
      }
    }
    foreach pair [lrange [lsort -integer -index 1 $within] 0 [expr {$eco_clock_trials - 1}]] {
      lappend tried [lindex $pair 0]
    }
    if {![llength $tried]} {
      error "no register clock net for [$inst getName]"
    }
    dict set joined [$inst getName] [try_joins $iterm $tried [list [sta::db_to_sta_pin $iterm]] $clock]
    continue
  }

  set first ""
  foreach net $candidates {
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[is_gate [[$load_inst getMaster] getName]] && ![dict exists $new_set [$load_inst getName]]} {
        set distance [span [centre $load_inst] $location]
        if {$first eq "" || $distance < $first_distance} {
          set first $net
          set first_distance $distance
        }
      }
    }
  }
  if {$first eq ""} {
    error "no base gate of the clock of [$inst getName]"
  }
  # The gate's registers, past the clock cells of its tree. The wires
  # below the gate are new and have no global route yet, so the gate's
  # delay is taken on the placement estimate.
  set sinks {}
  foreach net [tree_below [[$inst findITerm $clock_gate_out] getNet]] {
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential]} {
        lappend sinks [sta::db_to_sta_pin $load]
      }
    }
  }
  $iterm connect $first
  estimate_parasitics -placement
  set delay [expr {[mean [pin_arrivals $sinks]] - [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  $iterm disconnect
  puts [format "report: clock gate %s delays its registers by %.3f ns on %s" [$inst getName] $delay [$first getName]]

  set nearest {}
  foreach net $candidates {
    set arrival [tree_arrival $net]
    set distance [net_span $net $location]
    if {$arrival ne "" && $distance <= $reach && $arrival + $delay >= $low + $eco_clock_guard &&
        $arrival + $delay <= $high - $eco_clock_guard} {
      lappend nearest [list $net $distance]
    }
  }
  set tried [lmap pair [lrange [lsort -integer -index 1 $nearest] 0 [expr {$eco_clock_trials - 1}]] {lindex $pair 0}]
  if {![llength $tried]} {
    set tried [list $first]
  }
  dict set joined [$inst getName] [try_joins $iterm $tried $sinks $clock]
}
