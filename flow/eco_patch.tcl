# ==================================================================
# eco_patch.tcl    functional ECO on the signed-off layout
# ==================================================================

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

extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(FLOW_DIR)/base.spef
read_spef $::env(FLOW_DIR)/base.spef

proc worst_slacks {} {
  set slacks {}
  foreach scene {slow fast shift_slow shift_fast} {
    set setup_path [lindex [find_timing_paths -corner $scene -path_delay max -sort_by_slack] 0]
    set hold_path  [lindex [find_timing_paths -corner $scene -path_delay min -sort_by_slack] 0]
    dict set slacks $scene [list [get_property $setup_path slack] [get_property $hold_path slack]]
  }
  return $slacks
}
set slacks_before [worst_slacks]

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

set port_clocks   {}
set base_range    {}
set base_arrivals {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
  if {[llength [get_property $clock sources]]} {
    set arrivals [register_arrivals [get_name $clock]]
    set base_arrivals [dict merge $base_arrivals $arrivals]
    set values [lsort -real [dict values $arrivals]]
    dict set base_range [get_name $clock] [list [lindex $values 0] [lindex $values end]]
    puts [format "report: base %s arrival %.3f to %.3f ns over %d registers" [get_name $clock] \
      [lindex $values 0] [lindex $values end] [llength $values]]
  }
}

# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

set names_file ${out}_base_names.txt
set names [open $names_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $names "[plain_name [$inst getName]][expr {[$master isSequential] && ![$master isBlock] ? { register} : {}}]"
}
close $names
set plan_file ${out}_plan.txt
puts [exec python3 flow/eco_plan.py --netlist $::env(ECO_NETLIST) --liberty {*}$::env(FLOW_SLOW_LIBS) \
  --top $design --base-names $names_file --registers $::env(ECO_REGISTERS) --output $plan_file]

set targets    {}
set cone_cells {}
set plan_pins  {}
set clock_pins {}
set leaves     {}
set plan [open $plan_file]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [lassign $line kind]
  switch $kind {
    target  {lappend targets $fields}
    cell    {lappend cone_cells $fields}
    pin     {lappend plan_pins $fields}
    clock   {lappend clock_pins $fields}
    leaf    {dict set leaves [lindex $fields 0] [lrange $fields 1 end]}
    default {error "unread plan line: $line"}
  }
}
close $plan

# ------------------------------------------------------------------
# Clock trees of the base
# ------------------------------------------------------------------

# Every net below each clock port, through clock buffers and gates, with
# the base arrival at its loads. The trunk, its taps and pads are the
# nets from the port down to each trunk cell, and the trunk cells' own.
set clock_masters [read_list $::env(FLOW_CLOCK_CELLS)]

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

set new_set     {}
set tree_nets   {}
set trunk_cells {}
foreach bterm [$block getBTerms] {
  if {![dict exists $port_clocks [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set level [list [$bterm getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set pins [load_pins $net]
      set arrival [expr {[llength $pins] ? [mean [pin_arrivals $pins]] : ""}]
      dict set tree_nets [$net getName] [dict create root [$bterm getName] \
        trunk [expr {[llength [$net getBTerms]] > 0}] arrival $arrival]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set through [expr {$master in $clock_masters && $pin eq "A"}]
        if {$through && $master eq $clock_trunk_cell} {
          lappend trunk_cells $inst
        }
        if {!$through && !([is_gate $master] && $pin eq $clock_gate_in)} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
}

foreach inst $trunk_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tree_nets [[$iterm getNet] getName] trunk 1
    }
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [dict exists $tree_nets [$net getName]] &&
         ![dict get $tree_nets [$net getName] trunk]} {
    dict set tree_nets [$net getName] trunk 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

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
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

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
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  while {[$block findInst ${prefix}[incr count]] ne "NULL"} {}
  set inst [odb::dbInst_create $block $master ${prefix}$count]
  lappend new_insts $inst
  dict set plan_insts $name $inst
}
set created {}
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
  dict set created [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------

# Nets inside the patch are new. A pin on a leaf waits for placement,
# which tells which copy of the leaf signal lies nearest.
set plan_nets {}
set net_count 0
proc plan_net {name} {
  if {![dict exists $::plan_nets $name]} {
    while {[$::block findNet ${::prefix}n[incr ::net_count]] ne "NULL"} {}
    dict set ::plan_nets $name [odb::dbNet_create $::block ${::prefix}n$::net_count]
  }
  return [dict get $::plan_nets $name]
}

set leaf_pins {}
set old_nets  {}
foreach item [concat $plan_pins $clock_pins] {
  lassign $item name pin net_name
  set iterm [[dict get $plan_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[dict get $plan_insts $name] getName] has no pin $pin"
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

set copy_cache {}
proc leaf_copies {net_name} {
  if {[dict exists $::copy_cache $net_name]} {
    return [dict get $::copy_cache $net_name]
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

# A net that lost its last load takes its driver with it, the driver's
# inputs are looked at in turn, and antenna diodes go with their net
set removed {}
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

proc point {item} {
  lassign $item kind value
  if {$kind eq "fixed"} {
    return $value
  }
  return [dict get $::position $value]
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

# A new register whose data cone reads an input port, other than the
# asynchronous reset and the scan controls, stands with the cells of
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

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------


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
    # that stands among gated ones
    set within {}
    foreach net $candidates {
      set distance [net_span $net $location]
      if {$distance <= $reach && [tree_arrival $net] ne "" && $net ni $tried} {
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

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set chains {}
set chain_file [open $::env(ECO_BASE_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+)$} $line -> chain port]} {
    dict set chains $chain [list [list head $port]]
  } elseif {[regexp {^  lockup (\S+) (\S+) (\S+)$} $line -> name from to]} {
    dict lappend chains $chain [list lockup $name $from $to]
  } elseif {[regexp {^  (\S+) through (.*)$} $line -> port rest]} {
    dict lappend chains $chain [list out $port $rest]
  } elseif {[regexp {^  (\S+) (\S+) (rise|fall)$} $line -> name clock edge]} {
    dict lappend chains $chain [list cell $name $clock $edge]
  } elseif {[string trim $line] ne ""} {
    error "unread scan chain line: $line"
  }
}
close $chain_file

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

# Each new flop goes between the two neighbouring flops of its clock
# that it lengthens the chain least, in a chain that keeps the lengths
# within the stitching's balance
set lengths_before [lmap {chain items} $chains {chain_length $items}]
set lengths $lengths_before
foreach inst $new_registers {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set edge rise
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set edge fall
  }
  set clock [clock_root $clock_pin]
  if {$clock eq ""} {
    error "[$inst getName] is not clocked from a clock port"
  }
  set location [centre $inst]
  set best ""
  dict for {chain items} $chains {
    if {![balanced [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]]} {
      continue
    }
    for {set index 1} {$index < [llength $items] - 1} {incr index} {
      lassign [lindex $items $index] kind_a name_a clock_a
      lassign [lindex $items [expr {$index + 1}]] kind_b name_b clock_b
      if {$kind_a ne "cell" || $kind_b ne "cell" || $clock_a ne $clock || $clock_b ne $clock} {
        continue
      }
      set a [centre [$block findInst $name_a]]
      set b [centre [$block findInst $name_b]]
      set cost [expr {[span $a $location] + [span $location $b] - [span $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $name_b]
      }
    }
  }
  if {$best eq ""} {
    error "no chain takes [$inst getName]"
  }
  lassign $best cost chain index name_b
  set next_in [[$block findInst $name_b] findITerm SCD]
  set net [$next_in getNet]
  $next_in disconnect
  $scan_in connect $net
  $next_in connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] \
    [list cell [$inst getName] $clock $edge]]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
dict for {chain items} $chains {
  foreach item $items {
    switch [lindex $item 0] {
      head   {puts $chain_file "chain $chain [lindex $item 1]"}
      cell   {puts $chain_file "  [lindex $item 1] [lindex $item 2] [lindex $item 3]"}
      lockup {puts $chain_file "  lockup [lindex $item 1] [lindex $item 2] [lindex $item 3]"}
      out    {puts $chain_file "  [lindex $item 1] through [lindex $item 2]"}
    }
  }
}
close $chain_file
puts "report: scan chain lengths $lengths_before before, $lengths after"
if {![balanced $lengths]} {
  error "scan chains differ by more than $scan_balance %"
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Base cells and the base nets left as they were are kept out, so that
# repair sizes only new cells and buffers only new or touched nets. The
# base cells are locked as well, since a cell that repair sizes up
# pushes its neighbours aside even where they are kept out.
set kept_insts   {}
set locked_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net] &&
      ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# New nets have no global route until the incremental route ends, so
# repair sees every wire on the placement estimate, and keeps a margin
# on transition and capacitance for what routing adds to it
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
set delay_cells [get_lib_cells -quiet $route_hold_barred]
set_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_patch_hold_margin
unset_dont_use $delay_cells

foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
legalize_new

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set added_cells    0
set added_names    {}
set repair_buffers 0
set resized        0
set base_resized   0
set base_moved     0
set new_xs {}
set new_ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne $master} {
      puts "changed: base cell $name resized from $old_master to $master"
      incr base_resized
    }
    if {$old_location ne [$inst getLocation]} {
      puts "changed: base cell $name moved"
      incr base_moved
    }
    continue
  }
  incr added_cells
  lappend added_names $name
  if {$name in $clock_added} {
  } elseif {![dict exists $created $name]} {
    incr repair_buffers
  } elseif {[dict get $created $name] ne $master} {
    incr resized
  }
  lassign [centre $inst] x y
  lappend new_xs $x
  lappend new_ys $y
}
set added_file [open ${out}_added.txt w]
puts $added_file "# generated by flow/eco_patch.tcl: cells added by the $eco ECO"
foreach name [lsort $added_names] {
  puts $added_file $name
}
close $added_file

set new_count [llength [lsearch -all -index 2 -exact $targets new]]
puts "report: registers $new_count new, [llength $changed_registers] changed"
puts "report: cone cells added [llength $cone_cells], tie cells [llength $ties], scan enable pins joined $enable_pins"
puts "report: base cells removed [llength $removed], resized $base_resized, moved $base_moved"
puts "report: new cells resized by repair $resized, buffers added by repair $repair_buffers,\
  clock cells added [llength $clock_added], cells added $added_cells"
dict for {name item} $joined {
  lassign $item net overflow shift sink_low sink_high
  puts [format "report: clock of %s joins %s, new sinks %.3f to %.3f ns, base registers shifted up to %.3f ns" \
    $name [$net getName] $sink_low $sink_high $shift]
}

# Where the patch sits, against its own module and the ports it reads
proc quantile {values share} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}
set middle [list [quantile $new_xs 0.5] [quantile $new_ys 0.5]]
puts [format "report: new cells in (%s %s) to (%s %s) um, nine tenths in (%s %s) to (%s %s) um, median (%s %s) um" \
  [microns [quantile $new_xs 0]] [microns [quantile $new_ys 0]] \
  [microns [quantile $new_xs 1]] [microns [quantile $new_ys 1]] \
  [microns [quantile $new_xs 0.05]] [microns [quantile $new_ys 0.05]] \
  [microns [quantile $new_xs 0.95]] [microns [quantile $new_ys 0.95]] \
  [microns [lindex $middle 0]] [microns [lindex $middle 1]]]

set modules {}
foreach inst $new_registers {
  dict set modules [file dirname [plain_name [$inst getName]]] 1
}
foreach module [dict keys $modules] {
  set xs {}
  set ys {}
  dict for {name item} $before {
    if {[string match $module/* [plain_name $name]] && ![regexp {__(fill|decap|tapvpwrvgnd)} [lindex $item 0]]} {
      lappend xs [lindex $item 1 0]
      lappend ys [lindex $item 1 1]
    }
  }
  if {[llength $xs]} {
    set module_middle [list [quantile $xs 0.5] [quantile $ys 0.5]]
    puts "report: median of the new cells [microns [span $middle $module_middle]] um from the median of\
      the base cells of $module"
  }
}
dict for {port loads} $port_loads {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set spans [lmap inst $loads {span [centre $inst] [list $x $y]}]
  puts "report: port $port [llength $loads] new loads, [microns [tcl::mathfunc::min {*}$spans]] to\
    [microns [tcl::mathfunc::max {*}$spans]] um away"
}
if {$base_resized || $base_moved} {
  error "$base_resized base cells resized, $base_moved moved"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Wires of every net whose pins changed or moved are rerouted
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "report: nets rerouted $touched"
assign_long_net_layers
global_route -end_incremental -congestion_report_file ${out}_congestion.rpt
write_def ${out}_groute.def
estimate_parasitics -global_routing
puts [format "report: on global routes, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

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
route_rounds ECO

# ------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------

# Routed wires can come out longer than their estimate, and the router
# reroutes base nets beside the new ones. One round on the router's
# extraction buffers what then breaks a transition or capacitance limit,
# base cells kept as they are, and routes the changed nets again.
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef ${out}_routed.spef
read_spef ${out}_routed.spef
set routed_insts {}
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets {}
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [net_pins $net]
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
global_route -start_incremental
repair_design
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
legalize_new

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $routed_nets [$net getName]] ||
    [dict get $routed_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $routed_insts $name] ||
        [dict get $routed_insts $name] ne [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file ${out}_congestion_routed.rpt
puts "report: repair on the routed wires changed $rerouted nets"
if {$rerouted} {
  route_rounds "repair"
}

# ------------------------------------------------------------------
# Final steps
# ------------------------------------------------------------------

set_thread_count $threads
set final_stage $eco
source flow/final.tcl

# New sinks against the base registers of their clock, on extraction
set new_names {}
foreach inst $new_registers {
  dict set new_names [plain_name [$inst getName]] 1
}
dict for {clock range} $base_range {
  set base_values {}
  set new_values  {}
  dict for {cell arrival} [register_arrivals $clock] {
    if {[dict exists $new_names $cell]} {
      lappend new_values $arrival
    } else {
      lappend base_values $arrival
    }
  }
  if {![llength $new_values]} {
    continue
  }
  puts [format "report: %s new sinks %.3f to %.3f ns, base registers %.3f to %.3f ns, in the base layout %.3f to %.3f ns" \
    $clock [tcl::mathfunc::min {*}$new_values] [tcl::mathfunc::max {*}$new_values] \
    [tcl::mathfunc::min {*}$base_values] [tcl::mathfunc::max {*}$base_values] {*}$range]
}
set slacks_after [worst_slacks]
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "report: %s setup %.3f ns before, %.3f ns after, hold %.3f ns before, %.3f ns after" $scene \
    [lindex [dict get $slacks_before $scene] 0] [lindex [dict get $slacks_after $scene] 0] \
    [lindex [dict get $slacks_before $scene] 1] [lindex [dict get $slacks_after $scene] 1]]
}
