# ==================================================================
# eco_change.tcl    ECO step 2: the change joined to the base layout
# ==================================================================

# ------------------------------------------------------------------
# Cells of the patch
# ------------------------------------------------------------------

# New registers and gates keep their netlist names, since equivalence
# pairs registers by name
set plan_insts        {}
set new_insts         {}
set new_registers     {}
set changed_registers {}
foreach target $targets {
  lassign $target name master_name kind
  if {$kind eq "changed"} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "changed register $name is not in the base layout"
    }
    lappend changed_registers $inst
  } else {
    if {[regexp $scan_flop_pattern $master_name -> plain_master]} {
      set master_name ${scan_twin_prefix}$plain_master
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_insts $inst
    lappend new_registers $inst
  }
  dict set plan_insts $name $inst
}

set count 0
foreach cell $cone_cells {
  lassign $cell name master_name fixed_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {$fixed_name ne ""} {
    set inst_name ${prefix}$fixed_name
  } else {
    while {[$block findInst ${prefix}[incr count]] ne "NULL"} {}
    set inst_name ${prefix}$count
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  dict set plan_insts $name $inst
}
set created {}
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
  dict set created [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Removed base cells
# ------------------------------------------------------------------

# The base cells whose function the change replaces go first. Their
# nets are looked at by the sweep below, once the change is joined.
set old_nets {}
set removed  {}
foreach name $removals {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "removed cell $name is not in the base layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend old_nets [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------

# Nets inside the patch are new. A pin on a leaf waits for placement,
# which tells which copy of the leaf signal lies nearest.
set plan_nets {}
set net_count 0

# A pin on a base net that the change names joins it at once.
set leaf_pins {}
foreach item [concat $plan_pins $clock_pins] {
  lassign $item name pin net_name
  set iterm [[dict get $plan_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[dict get $plan_insts $name] getName] has no pin $pin"
  }
  if {[dict exists $leaves $net_name] && [lindex [dict get $leaves $net_name] 0] eq "exact"} {
    set net [$block findNet [db_name [lindex [dict get $leaves $net_name] 1]]]
    if {$net eq "NULL"} {
      error "no base net [lindex [dict get $leaves $net_name] 1]"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    continue
  }
  if {[dict exists $leaves $net_name]} {
    lappend leaf_pins [list $iterm $net_name [expr {$item in $clock_pins}]]
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [plan_net $net_name]
}
foreach item $clock_pins {
  lassign $item name pin net_name
  if {![dict exists $leaves $net_name]} {
    [plan_net $net_name] setSigType CLOCK
  }
}

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# A leaf signal is the base net at a register's output or behind an
# input port, and every net that buffers, delay cells and pairs of
# inverters take from it. A port's own net is left to its port buffer,
# which can be an inverter or a delay cell (scan_en, hresetn).
set buffer_kinds {}

set copy_cache {}

# ------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------

# A changed register's pin on a leaf keeps its net where that is already
# a copy of the leaf signal (a reset, say)
set kept_leaf_pins {}
foreach item $leaf_pins {
  lassign $item iterm net_name is_clock
  if {[$iterm getInst] ni $changed_registers} {
    lappend kept_leaf_pins $item
    continue
  }
  set copies [leaf_copies $net_name]
  if {[$iterm getNet] ni [lmap copy $copies {lindex $copy 0}]} {
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [nearest_copy $copies [centre [$iterm getInst]]]
  }
}
set leaf_pins $kept_leaf_pins

# A net that lost its last load takes its driver with it, the driver's
# inputs are looked at in turn, and antenna diodes go with their net
set diodes  0
set work [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [real_loads $net]} {
    continue
  }
  set outputs [list $net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $new_set [$inst getName]] || ![sweepable $inst]} {
      continue
    }
    set outputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
        set dead [expr {$dead && ![real_loads [$iterm getNet]]}]
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {[$output getFirstOutput] ne "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {![has_output [[$iterm getInst] getMaster]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr diodes
      }
    }
    if {![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
puts "report: [llength $removed] base cells removed with the old cones, and $diodes diodes"
set removed_file [open ${out}_removed.txt w]
puts $removed_file "# generated by flow/eco_patch.tcl: base cells removed by the $eco ECO"
foreach name $removed {
  puts $removed_file [plain_name $name]
}
close $removed_file
