# ==================================================================
# scan_stitch.tcl    scan chains ordered by location
# ==================================================================

# Sourced by place.tcl after global placement, with the design,
# settings and timing libraries loaded.

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------

# Follow a clock pin back through buffers, inverters and clock gates
# to its port; the result is the port and whether the edge inverts.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    set next "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[regexp {__(clk)?inv} $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [$next getNet]
  }
  return [list "" 0]
}

proc signal_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The driver of a net's data, followed back through one-input buffers,
# inverters and delay cells: placement's timing-driven pass puts buffers
# between registers that later stages take out again, so a register
# that takes data from another clock must be found behind them too.
set data_repeater {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_}
proc data_driver {net} {
  set driver [signal_driver $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set cell [$driver getInst]
    if {![regexp $::data_repeater [[$cell getMaster] getName]]} {
      return $driver
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $driver
    }
    set driver [signal_driver [$input getNet]]
  }
  return $driver
}

# ------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [clock_root $clock_pin] root inverted
  if {$root ni $scan_clock_order} {
    error "scan cell [$inst getName] is clocked from '$root', not from a clock port"
  }
  set edge [expr {$falling ^ $inverted ? "fall" : "rise"}]
  set box [$inst getBBox]
  dict set flop_info $inst [dict create \
    clock $root edge $edge \
    x [expr {([$box xMin] + [$box xMax]) / 2}] \
    y [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan cells for $scan_chains chains"
}

# Synchronizer first stages: data from another clock or from an
# asynchronous port, a constant behind an asynchronous reset, or a
# name that says so
set first_stages {}
foreach inst $flops {
  set clock [dict get $flop_info $inst clock]
  set driver [data_driver [[$inst findITerm D] getNet]]
  set first 0
  if {$driver ne "NULL"} {
    if {[$driver getTypeName] eq "dbBTerm"} {
      set first [expr {[$driver getName] in $async_ports}]
    } else {
      set source [$driver getInst]
      if {[dict exists $flop_info $source] && [dict get $flop_info $source clock] ne $clock} {
        set first 1
      }
      if {[[$source getMaster] getName] eq $tie_cell} {
        foreach reset {RESET_B SET_B} {
          set pin [$inst findITerm $reset]
          if {$pin ne "NULL"} {
            set reset_driver [signal_driver [$pin getNet]]
            if {$reset_driver ne "NULL" && [$reset_driver getTypeName] eq "dbBTerm" &&
                [$reset_driver getName] in $async_ports} {
              set first 1
            }
          }
        }
      }
    }
  }
  foreach pattern $sync_first_names {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set first 1
    }
  }
  if {$first} {
    lappend first_stages $inst
  }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Each chain starts at the free flop nearest its scan input port and ends
# at the free flop nearest its scan output port, so that the port nets,
# which carry the tightest scan budgets, stay short. The flops of the
# first clock of scan_clock_order form the head of the chain whose input
# port lies nearest their centre, so that one chain alone passes between
# the clocks, through one lockup latch. The other flops are cut into
# bands of equal count from south to north, each going to the chain
# whose ends lie nearest it. A band is walked east along its lower half
# and back along its upper half, so that it begins and ends at its
# western end, nearest the ports.
proc port_location {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port $name is not placed"
  }
  return [list $x $y]
}

proc distance {inst x y} {
  return [expr {abs([dict get $::flop_info $inst x] - $x) + abs([dict get $::flop_info $inst y] - $y)}]
}

proc nearest {candidates x y} {
  set best ""
  foreach inst $candidates {
    set span [distance $inst $x $y]
    if {$best eq "" || $span < $best_span} {
      set best $inst
      set best_span $span
    }
  }
  return $best
}

proc drives_port {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# The hop from the last register of a head or a band onward can be a
# millimetre, so a register that drives an output port ends neither
proc end_off_port {cells} {
  for {set last [expr {[llength $cells] - 1}]} {$last > 0} {incr last -1} {
    if {![drives_port [lindex $cells $last]]} {
      break
    }
  }
  return [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]
}

set strip_height [expr {round($scan_strip_height * $dbu)}]

# Flops sorted by y, as {inst y x}, walked east and west in an even
# count of strips, none taller than the strip height, so that the walk
# begins and ends at the western end
proc strip_walk {items} {
  set low  [lindex $items 0 1]
  set high [lindex $items end 1]
  set count [llength $items]
  set strips [expr {2 * max(1, int(ceil(($high - $low) / (2.0 * $::strip_height))))}]
  set walk {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach item $items {
      set index [expr {$strips == 2 ? ([lindex $item 1] >= [lindex $items [expr {$count / 2}] 1]) :
        min($strips - 1, int(($strips * ([lindex $item 1] - $low)) / max(1, $high - $low)))}]
      if {$index == $strip} {
        lappend members $item
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 2 $members] {
      lappend walk [lindex $item 0]
    }
  }
  return $walk
}

set head_clock [lindex $scan_clock_order 0]
set base  [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set free {}
set head_flops {}
foreach inst $flops {
  if {[dict get $flop_info $inst clock] eq $head_clock} {
    lappend head_flops $inst
  } else {
    lappend free $inst
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chain_length $chain [expr {$base + ($chain < $extra ? 1 : 0)}]
  dict set in_location $chain [port_location "$scan_in_port\[$chain\]"]
  dict set out_location $chain [port_location "$scan_out_port\[$chain\]"]
  dict set heads $chain {}
}

# Head of the first clock, walked in strips from the south as a band is
set head_chain ""
if {[llength $head_flops]} {
  set sum_x 0
  set sum_y 0
  foreach inst $head_flops {
    incr sum_x [dict get $flop_info $inst x]
    incr sum_y [dict get $flop_info $inst y]
  }
  set centre_x [expr {$sum_x / [llength $head_flops]}]
  set centre_y [expr {$sum_y / [llength $head_flops]}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $in_location $chain] x y
    set span [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$head_chain eq "" || $span < $head_span} {
      set head_chain $chain
      set head_span $span
    }
  }
  # The constraints and the specification put the lockup latch in chain 0
  if {$head_chain != 0} {
    error "scan_in\[$head_chain\] lies nearest the $head_clock flops, which must head chain 0"
  }
  if {[llength $head_flops] >= [dict get $chain_length $head_chain]} {
    error "[llength $head_flops] $head_clock flops do not fit one chain"
  }
  set items [lmap inst $head_flops {list $inst [dict get $flop_info $inst y] [dict get $flop_info $inst x]}]
  set walk [strip_walk [lsort -integer -index 1 $items]]
  dict set heads $head_chain [end_off_port $walk]
}

# Heads and tails of the other clock
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ne $head_chain} {
    set head [nearest $free {*}[dict get $in_location $chain]]
    dict set heads $chain [list $head]
    set free [lsearch -all -inline -exact -not $free $head]
  }
  set candidates {}
  foreach inst $free {
    if {$inst ni $first_stages} {
      lappend candidates $inst
    }
  }
  set tail [nearest $candidates {*}[dict get $out_location $chain]]
  if {$tail eq ""} {
    error "no flop left to end chain $chain"
  }
  dict set tails $chain $tail
  set free [lsearch -all -inline -exact -not $free $tail]
}

# Bands, in the order of the mean height of each chain's two ends
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex [dict get $heads $chain] 0]
  set last [dict get $tails $chain]
  lappend order [list $chain [expr {[dict get $flop_info $first y] + [dict get $flop_info $last y]}]]
}
set by_y {}
foreach inst $free {
  lappend by_y [list $inst [dict get $flop_info $inst y] [dict get $flop_info $inst x]]
}
set by_y [lsort -integer -index 1 $by_y]

set start 0
foreach entry [lsort -integer -index 1 $order] {
  set chain [lindex $entry 0]
  set length [expr {[dict get $chain_length $chain] - [llength [dict get $heads $chain]] - 1}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length

  set cells [concat [dict get $heads $chain] [strip_walk $band]]
  set cells [end_off_port $cells]
  lappend cells [dict get $tails $chain]
  dict set chain_cells $chain $cells
}
if {$start != [llength $by_y]} {
  error "bands took $start of [llength $by_y] flops"
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [dict get $chain_cells $chain]
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $lockup_cell]
set gate_master   [$db findMaster $scan_out_gate_cell]
set buffer_master [$db findMaster $scan_out_buffer_cell]
set scan_mode_net [[$block findBTerm $scan_mode_port] getNet]
set lockups 0
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [lindex $chains $chain]

  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $previous_net
  }
  set previous_clock ""
  set previous_cell ""
  puts $report "chain $chain [$in_port getName]"

  foreach inst $cells {
    set clock [dict get $flop_info $inst clock]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set clock_pin [$previous_cell findITerm CLK]
      [$latch findITerm GATE_N] connect [$clock_pin getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_cell getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      puts $report "  lockup [$latch getName] $previous_clock $clock"
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous_net
    set previous_net [output_net $inst]
    set previous_clock $clock
    set previous_cell $inst
    puts $report "  [$inst getName] $clock [dict get $flop_info $inst edge]"
  }

  # The scan output takes the last cell's output in place of its tie
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set loads [expr {[llength [$old_net getBTerms]] + [llength [$old_net getITerms]]}]
    set driver [signal_driver $old_net]
    if {$driver ne "NULL" && [$driver getTypeName] ne "dbBTerm"} {
      incr loads -1
    }
    if {$loads == 0} {
      if {$driver ne "NULL" && [$driver getTypeName] ne "dbBTerm"} {
        set tie [$driver getInst]
        odb::dbNet_destroy $old_net
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      } else {
        odb::dbNet_destroy $old_net
      }
    }
  }
  # The scan output is held low outside scan mode, so that a chain ending
  # on a register without reset never shows an unknown value at the port.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set gate_net [odb::dbNet_create $block scan_out_gate_${chain}_x]
  [$gate findITerm X] connect $gate_net
  lassign [$previous_cell getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Port buffer of its own, since the port buffering leaves a gate's
  # output that it did not create unbuffered
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gate_net
  set buffer_net [odb::dbNet_create $block scan_out_buffer_${chain}_x]
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $out_port connect $buffer_net
  puts $report "  [$out_port getName] through [$gate getName] and [$buffer getName]"
}
close $report

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set lengths {}
foreach cells $chains {
  lappend lengths [llength $cells]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: $flop_count cells in $scan_chains chains of $shortest to $longest, $lockups lockup latches, [llength $first_stages] synchronizer first stages"
set port_span 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [lindex $chains $chain]
  set port_span [expr {max($port_span,
    [distance [lindex $cells 0] {*}[dict get $in_location $chain]],
    [distance [lindex $cells end] {*}[dict get $out_location $chain]])}]
}
puts [format "scan: longest span from a scan port to its chain end %.0f um" \
  [expr {$port_span / double([$block getDbUnitsPerMicron])}]]
if {100.0 * ($longest - $shortest) / $longest > $scan_balance && $longest - $shortest > 1} {
  error "scan chains differ by more than $scan_balance %"
}
foreach cells $chains {
  if {[lindex $cells end] in $first_stages} {
    error "a chain ends on synchronizer first stage [[lindex $cells end] getName]"
  }
}
