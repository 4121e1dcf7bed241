# ==================================================================
# eco_place.tcl    ECO step 3: placement of the new cells
# ==================================================================

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell goes to the weighted mean of its nets, a net counting at
# the mean of its other pins, base cells held where they are. A leaf
# counts at the driver of its copy nearest the cell, as it will be
# joined, and at eco_leaf_weight.
set anchors {}
foreach inst $new_insts {
  dict set anchors [$inst getName] {}
}
foreach item $leaf_pins {
  lassign $item iterm net_name is_clock
  if {!$is_clock && [lindex [dict get $leaves $net_name] 0] ne "constant"} {
    leaf_copies $net_name
    dict lappend anchors [[$iterm getInst] getName] [list leaf $net_name]
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_set [$other_inst getName]]} {
        lappend others [list moving [$other_inst getName]]
      } else {
        lappend others [list fixed [centre $other_inst]]
      }
    }
    if {[llength $others]} {
      dict lappend anchors [$inst getName] [list net $others]
    }
  }
}

set start [list [expr {round([mean [lmap inst $changed_registers {lindex [centre $inst] 0}]])}] \
  [expr {round([mean [lmap inst $changed_registers {lindex [centre $inst] 1}]])}]]
set position {}
foreach inst $new_insts {
  dict set position [$inst getName] $start
}

for {set round 0} {$round < $eco_place_rounds} {incr round} {
  set moved {}
  dict for {name items} $anchors {
    set sum_x  0.0
    set sum_y  0.0
    set weight 0.0
    foreach item $items {
      lassign $item kind value
      if {$kind eq "leaf"} {
        set share $eco_leaf_weight
        set here [dict get $position $name]
        set best ""
        foreach copy [dict get $copy_cache $value] {
          set distance [span [lindex $copy 1] $here]
          if {$best eq "" || $distance < $best} {
            set best $distance
            lassign [lindex $copy 1] x y
          }
        }
      } else {
        set share 1.0
        set x [mean [lmap other $value {lindex [point $other] 0}]]
        set y [mean [lmap other $value {lindex [point $other] 1}]]
      }
      set sum_x  [expr {$sum_x + $share * $x}]
      set sum_y  [expr {$sum_y + $share * $y}]
      set weight [expr {$weight + $share}]
    }
    if {$weight > 0} {
      dict set moved $name [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
    } else {
      dict set moved $name [dict get $position $name]
    }
  }
  set position $moved
}

# A new register whose data cone reads an input port, other than the
# asynchronous reset and the scan controls, through new cells or through
# base logic (the plan lists the ports), stands with the new cells of
# that cone near the port's nearest copy, so that the long wire
# to the rest of its logic starts at the register, with a whole cycle,
# rather than ending there behind the port's budget
set leaf_of {}
foreach item $leaf_pins {
  lassign $item iterm net_name is_clock
  dict set leaf_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net_name
}
foreach inst $new_registers {
  if {[is_gate [[$inst getMaster] getName]]} {
    continue
  }
  set cone  {}
  set ports {}
  set stack [list $inst]
  while {[llength $stack]} {
    set cell  [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $eco_scan_clock_pins} {
        continue
      }
      set key "[$cell getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $leaf_of $key]} {
        set leaf [dict get $leaf_of $key]
        lassign [dict get $leaves $leaf] kind port
        if {$kind eq "port" && $port ni [concat $async_ports $scan_mode_port $scan_enable_port]} {
          lappend ports $leaf
        }
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {[dict exists $new_set [$driver getName]] && ![[$driver getMaster] isSequential] && $driver ni $cone} {
        lappend cone  $driver
        lappend stack $driver
      }
    }
  }
  set plan_name [plain_name [$inst getName]]
  if {[dict exists $reads $plan_name]} {
    foreach port [dict get $reads $plan_name] {
      if {$port ni [concat $async_ports $scan_mode_port $scan_enable_port] && "port:$port" ni $ports} {
        dict set leaves port:$port [list port $port]
        lappend ports port:$port
      }
    }
  }
  if {![llength $ports]} {
    continue
  }

  # Only cells that feed nothing outside the cone go with the register
  set members [concat [list $inst] $cone]
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cone {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $members} {
            set cone    [lsearch -all -inline -not -exact $cone $cell]
            set members [concat [list $inst] $cone]
            set changed 1
            break
          }
        }
      }
    }
  }

  set here [dict get $position [$inst getName]]
  set port_copy ""
  foreach copy [leaf_copies [lindex $ports 0]] {
    set distance [span [lindex $copy 1] $here]
    if {$port_copy eq "" || $distance < $best} {
      set best      $distance
      set port_copy [lindex $copy 1]
    }
  }

  # Beside the base flip-flop nearest that copy on the register's own
  # free-running tree, whose leaf then lies close by
  set clock_key "[$inst getName]/CLK"
  if {![dict exists $leaf_of $clock_key]} {
    error "[$inst getName] has no clock leaf"
  }
  set free_nets {}
  foreach net [tree_below [lindex [leaf_root [dict get $leaf_of $clock_key]] 0]] {
    dict set free_nets [$net getName] 1
  }
  set target ""
  foreach base_inst [$block getInsts] {
    set master [$base_inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_gate [$master getName]] ||
        [dict exists $new_set [$base_inst getName]]} {
      continue
    }
    set clock_pin [$base_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![dict exists $free_nets [[$clock_pin getNet] getName]]} {
      continue
    }
    set distance [span [centre $base_inst] $port_copy]
    if {$target eq "" || $distance < $nearest} {
      set nearest $distance
      set target  [centre $base_inst]
      set beside  [$base_inst getName]
    }
  }
  foreach cell $members {
    dict set position [$cell getName] $target
  }
  puts "report: [$inst getName] captures port [lindex $ports 0] and stands with [llength $cone] cells\
    beside $beside, [microns $nearest] um from the port's copy and [microns [span $target $here]] um\
    from its place by connections"
}

set core [$block getCoreArea]
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Leaf pins join the nearest copy of their signal, and a constant gets
# a tie cell of its own beside the pin
set tie_master [$db findMaster $tie_cell]
set ties       {}
set port_loads {}
foreach item $leaf_pins {
  lassign $item iterm net_name is_clock
  if {$is_clock} {
    continue
  }
  set leaf [dict get $leaves $net_name]
  set inst [$iterm getInst]
  if {[lindex $leaf 0] eq "constant"} {
    while {[$block findInst ${prefix}tie[incr count]] ne "NULL"} {}
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie$count]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}tie${count}_net]
    [$tie findITerm [expr {[lindex $leaf 1] ? "HI" : "LO"}]] connect $net
    $iterm connect $net
    lappend new_insts $tie
    lappend ties $tie
    dict set new_set [$tie getName] 1
    dict set created [$tie getName] $tie_cell
    continue
  }
  $iterm connect [nearest_copy [leaf_copies $net_name] [centre $inst]]
  if {[lindex $leaf 0] eq "port"} {
    dict lappend port_loads [lindex $leaf 1] $inst
  }
}

# Scan enable of the new flops
dict set leaves $scan_enable_port [list port $scan_enable_port]
set enable_pins 0
foreach inst $new_registers {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect [nearest_copy [leaf_copies $scan_enable_port] [centre $inst]]
    incr enable_pins
  }
}

# Only new cells move in legalization
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_cells -left 1 -right 1
legalize_new

set shifts {}
foreach inst $new_insts {
  if {[dict exists $position [$inst getName]]} {
    lappend shifts [list [span [centre $inst] [dict get $position [$inst getName]]] [$inst getName]]
  }
}
set shifts [lsort -integer -index 0 $shifts]
puts "report: legalization moved the new cells [microns [mean [lmap item $shifts {lindex $item 0}]]] um\
  on average, at most [microns [lindex $shifts end 0]] um ([lindex $shifts end 1])"

# ------------------------------------------------------------------
# Trees behind new gates
# ------------------------------------------------------------------

# A new gate gets its tree as the base flow builds those behind gates,
# with every other buffer and inverter barred while the builder runs.
# Its cells are new, so legalization may move them, and they are
# listed as the ECO's added clock cells.
set gated_nets {}
foreach inst $new_insts {
  if {[is_gate [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm $clock_gate_out] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
set clock_added {}
if {[llength $gated_nets]} {
  set barred {}
  foreach cell [get_lib_cells -quiet {*/*__buf_* */*__bufbuf_* */*__bufinv_* */*__inv_* */*__clkdlybuf* */*__dly*}] {
    if {![get_property $cell dont_use] && [get_name $cell] ni $clock_masters} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  clock_tree_synthesis -buf_list $clock_masters -clk_nets $gated_nets {*}$::env(FLOW_CTS_OPTIONS) \
    -max_skew $clock_tap_skew -max_sink_slew $clock_tap_sink_slew -distance_between_buffers $clock_gate_reach
  unset_dont_use $barred
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $new_set $name]} {
      lappend new_insts $inst
      dict set new_set $name 1
      lappend clock_added $name
    }
  }
  legalize_new
}
set clock_file [open ${out}_clock_cells.txt w]
puts $clock_file "# generated by flow/eco_patch.tcl: clock cells added by the $eco ECO"
foreach name [lsort $clock_added] {
  puts $clock_file $name
}
close $clock_file
puts "report: trees behind new gates on [llength $gated_nets] nets, [llength $clock_added] clock cells added"
