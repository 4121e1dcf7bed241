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
  set driver [signal_driver [[$inst findITerm D] getNet]]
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

# Bands of equal count from south to north. Each chain leaves the
# west edge along the lower half of its band and returns along the
# upper half, one clock after the other, so that it needs a single
# lockup latch where it passes from the hclk tree to clk_core.
set by_y {}
foreach inst $flops {
  lappend by_y [list $inst [dict get $flop_info $inst y] [dict get $flop_info $inst x]]
}
set by_y [lsort -integer -index 1 $by_y]

set base  [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length

  set middle [lindex $band [expr {$length / 2}] 1]
  set cells {}
  foreach clock $scan_clock_order {
    set outbound {}
    set inbound {}
    foreach entry $band {
      lassign $entry inst y x
      if {[dict get $flop_info $inst clock] ne $clock} {
        continue
      }
      if {$y < $middle} {
        lappend outbound $entry
      } else {
        lappend inbound $entry
      }
    }
    foreach entry [lsort -integer -index 2 $outbound] {
      lappend cells [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 2 $inbound] {
      lappend cells [lindex $entry 0]
    }
  }

  # The last cell must not be a synchronizer's first stage
  set last [expr {[llength $cells] - 1}]
  set spare $last
  while {$spare >= 0 && [lindex $cells $spare] in $first_stages} {
    incr spare -1
  }
  if {$spare < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$spare != $last} {
    set moved [lindex $cells $spare]
    set cells [lreplace $cells $spare $spare]
    lappend cells $moved
  }
  lappend chains $cells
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
if {100.0 * ($longest - $shortest) / $longest > $scan_balance && $longest - $shortest > 1} {
  error "scan chains differ by more than $scan_balance %"
}
foreach cells $chains {
  if {[lindex $cells end] in $first_stages} {
    error "a chain ends on synchronizer first stage [[lindex $cells end] getName]"
  }
}
