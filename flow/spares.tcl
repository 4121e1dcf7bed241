# ==================================================================
# spares.tcl    spare gates and flops placed by data flow
# ==================================================================

# Sourced by place.tcl after global placement, ahead of the scan chains

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc is_buffer {master} {
  return [regexp {__(clk)?buf_[0-9]+$|__dlygate|__dlymetal|__clkdlybuf} [$master getName]]
}

# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------

# Kinds, with a flag on the flops
set flop_kinds {}
foreach {kind name count} $spare_flops {
  lappend flop_kinds $kind
}
set spare_kinds {}
foreach {kind name count} [concat $spare_gates $spare_flops] {
  if {[dict exists $spare_kinds $kind]} {
    error "spare kind $kind is listed twice"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is in no LEF"
  }
  set views [get_lib_cells -quiet */$name]
  if {![llength $views]} {
    error "spare cell $name has no timing view"
  }
  foreach view $views {
    if {[get_property $view dont_use]} {
      error "spare cell $name is barred by the technology set-up"
    }
  }
  dict set spare_kinds $kind [list $master $count [expr {$kind in $flop_kinds}]]
}
set spare_tie_master [$db findMaster $spare_tie_cell]
if {$spare_tie_master eq "NULL"} {
  error "spare tie cell $spare_tie_cell is in no LEF"
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

proc unit_of {name} {
  foreach {unit clock patterns} $::spare_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Cell centres of each unit
set unit_points [dict create]
set placed_now 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
    continue
  }
  incr placed_now
  set unit [unit_of [plain [$inst getName]]]
  if {$unit ne ""} {
    dict lappend unit_points $unit [centre $inst]
  }
}

# A unit's cells are cut by x into shares of equal count, which are then
# refined as clusters, so that each group stands amid the logic it serves
proc share_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set total  [llength $sorted]
  set centres {}
  for {set share 0} {$share < $count} {incr share} {
    set members [lrange $sorted [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
    lappend centres [mean_point $members]
  }
  for {set round 0} {$round < 50} {incr round} {
    array unset member
    foreach point $sorted {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set share 0} {$share < $count} {incr share} {
        lassign [lindex $centres $share] cx cy
        set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $share
          set best_distance $distance
        }
      }
      lappend member($best) $point
    }
    set members {}
    set moved {}
    for {set share 0} {$share < $count} {incr share} {
      if {[info exists member($share)]} {
        lappend members $member($share)
        lappend moved [mean_point $member($share)]
      } else {
        lappend members {}
        lappend moved [lindex $centres $share]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # The member cell nearest each centre, so the spot is clear of macros
  set result {}
  for {set share 0} {$share < $count} {incr share} {
    lassign [lindex $centres $share] cx cy
    set anchor ""
    foreach point [lindex $members $share] {
      set distance [span $cx $cy {*}$point]
      if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $point
        set anchor_distance $distance
      }
    }
    if {$anchor eq ""} {
      error "a share of [llength $points] cells came out empty"
    }
    lappend result [list {*}$anchor [llength [lindex $members $share]]]
  }
  return $result
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Rows are cut at the macros, so a row number can hold several segments
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base ""
foreach row $rows {
  set y [lindex [$row getOrigin] 1]
  if {$row_base eq "" || $y < $row_base} {
    set row_base $y
  }
}
set segments [dict create]
foreach row $rows {
  set box [$row getBBox]
  set number [expr {([$box yMin] - $row_base) / $row_height}]
  dict lappend segments $number [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
    [[$row getSite] getWidth]]
}

# Cells as global placement left them, each in its nearest row, and every
# blockage, so that spares also keep out of the channels' soft keep-outs
array set taken {}
foreach number [dict keys $segments] {
  set taken($number) {}
}
set widest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set number [expr {round(double(([$box yMin] + [$box yMax]) / 2 - $row_base) / $row_height - 0.5)}]
  if {[info exists taken($number)]} {
    lappend taken($number) [list [$box xMin] [$box xMax]]
    set widest [expr {max($widest, [$box dx])}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach number [dict keys $segments] {
    set y [expr {$row_base + $number * $row_height}]
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      lappend taken($number) [list [$box xMin] [$box xMax]]
      set widest [expr {max($widest, [$box dx])}]
    }
  }
}
foreach number [array names taken] {
  set taken($number) [lsort -integer -index 0 $taken($number)]
}

# Nearest free run of sites within the reach and a box, if one is given,
# taken at once
proc free_spot {master x y {box ""}} {
  global taken segments row_base row_height widest
  set width [$master getWidth]
  set reach [expr {round($::spare_spot_reach * $::dbu)}]
  lassign [expr {$box eq "" ? [list -1e12 -1e12 1e12 1e12] : $box}] box_x0 box_y0 box_x1 box_y1
  set centre_row [expr {round(double($y - $row_base) / $row_height - 0.5)}]
  set rows_away [expr {$reach / $row_height}]
  set best ""
  for {set number [expr {$centre_row - $rows_away}]} {$number <= $centre_row + $rows_away} {incr number} {
    if {![dict exists $segments $number]} {
      continue
    }
    set first [lsearch -bisect -integer -index 0 $taken($number) [expr {$x - $reach - $widest}]]
    set near {}
    foreach item [lrange $taken($number) [expr {max(0, $first)}] end] {
      if {[lindex $item 0] > $x + $reach} {
        break
      }
      lappend near $item
    }
    foreach segment [dict get $segments $number] {
      lassign $segment segment_x0 segment_x1 row_y orient site
      if {$row_y < $box_y0 || $row_y + $row_height > $box_y1} {
        continue
      }
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      set low  [expr {max($segment_x0, $x - $reach, $box_x0)}]
      set high [expr {min($segment_x1, $x + $reach, $box_x1)}]
      set cursor $low
      foreach item [concat $near [list [list $high $high]]] {
        lassign $item item_x0 item_x1
        set gap_end [expr {min($item_x0, $high)}]
        set left  [expr {$segment_x0 + ($cursor - $segment_x0 + $site - 1) / $site * $site}]
        set right [expr {$segment_x0 + ($gap_end - $width - $segment_x0) / $site * $site}]
        if {$gap_end - $cursor >= $width && $left <= $right} {
          set want [expr {$segment_x0 + round(double($x - $width / 2 - $segment_x0) / $site) * $site}]
          set at [expr {min(max($want, $left), $right)}]
          set cost [expr {abs($at + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $at $row_y $orient $number]
          }
        }
        set cursor [expr {max($cursor, $item_x1)}]
        if {$cursor >= $high} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost at row_y orient number
  set item [list $at [expr {$at + $width}]]
  set index [lsearch -bisect -integer -index 0 $taken($number) $at]
  set taken($number) [linsert $taken($number) [expr {$index + 1}] $item]
  return [list $at $row_y $orient]
}

# ------------------------------------------------------------------
# Clock, reset and scan enable nets
# ------------------------------------------------------------------

proc clock_net {clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources, not one port"
  }
  set bterm [$::block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock $clock does not start at a port"
  }
  return [$bterm getNet]
}

# A reset is a port, or the net that a synchronizer's last register
# drives past the scan bypass: the first cell after it, through
# buffers, that is neither a buffer nor a register
proc reset_net {clock} {
  lassign [dict get $::spare_resets $clock] kind name
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "reset port $name of $clock is missing or open"
    }
    return [$bterm getNet]
  }
  if {$kind ne "register"} {
    error "reset of $clock is neither a port nor a register: $kind"
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $name [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset register $name of $clock matches [llength $found] cells"
  }
  set nets [list [[[lindex $found 0] findITerm Q] getNet]]
  set sources {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![$master isSequential] && ![$master isBlock]} {
        lappend sources $inst
      }
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1} {
    error "reset register $name of $clock reaches [llength $sources] cells, not one bypass"
  }
  foreach output [[lindex $sources 0] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  error "reset bypass [[lindex $sources 0] getName] of $clock drives no net"
}

set spare_clock_nets  [dict create]
set spare_reset_nets  [dict create]
set spare_clock_sinks [dict create]
foreach {unit clock patterns} $spare_units {
  if {[dict exists $spare_clock_nets $clock]} {
    continue
  }
  set net [clock_net $clock]
  dict set spare_clock_nets $clock $net
  dict set spare_reset_nets $clock [reset_net $clock]

  # Registers and gates on the port net, with the x of the clock pin
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set pin [$iterm getBBox]
      lappend sinks [list {*}[centre [$iterm getInst]] [$iterm getInst] \
        [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    }
  }
  if {![llength $sinks]} {
    error "clock $clock has no register or gate on its port net"
  }
  dict set spare_clock_sinks $clock $sinks
}
# Scan enable port
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan enable port $scan_enable_port is missing or open"
}
set enable_net [$enable_term getNet]

# ------------------------------------------------------------------
# Tap parts
# ------------------------------------------------------------------

# The trunk cuts the block by x into the part west of the macros, each
# macro cluster and the centre, each cut again to at most the tap span,
# and gives a tap to each part with sinks (clock_trunk.tcl). A trunk
# clock's spare flop stands inside the box of its part's sinks, so that
# it neither adds a tap nor widens a tap's tree.
set core [$block getCoreArea]
set spans {}
foreach {cluster pattern} $clock_clusters {
  set low  ""
  set high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set low  [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  if {$low eq ""} {
    error "clock cluster $cluster has no macro matching $pattern"
  }
  lappend spans $low $high
}
set regions [concat [list [$core xMin] [lindex $spans 0]] $spans [list [lindex $spans 1] [lindex $spans end-1]]]
set tap_parts {}
foreach {low high} $regions {
  set count [expr {max(1, int(ceil(($high - $low) / ($clock_tap_span * $dbu))))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend tap_parts [list [expr {$low + ($high - $low) * ($index - 1) / $count}] \
      [expr {$low + ($high - $low) * $index / $count}]]
  }
}

proc tap_part {x} {
  set found ""
  set index 0
  foreach part $::tap_parts {
    if {$x >= [lindex $part 0] && $x <= [lindex $part 1]} {
      set found $index
    }
    incr index
  }
  return $found
}

# Box of each part's sinks, inside the part and a margin
set part_boxes [dict create]
if {[dict exists $spare_clock_sinks $clock_trunk_clock]} {
  foreach sink [dict get $spare_clock_sinks $clock_trunk_clock] {
    set box [[lindex $sink 2] getBBox]
    set part [tap_part [lindex $sink 3]]
    if {![dict exists $part_boxes $part]} {
      dict set part_boxes $part [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $part_boxes $part] x0 y0 x1 y1
    dict set part_boxes $part [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [expr {round($spare_box_margin * $dbu)}]
dict for {part box} $part_boxes {
  lassign $box x0 y0 x1 y1
  lassign [lindex $tap_parts $part] low high
  dict set part_boxes $part [list [expr {max($x0, $low) + $margin}] [expr {$y0 + $margin}] \
    [expr {min($x1, $high) - $margin}] [expr {$y1 - $margin}]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc place_at {inst spot} {
  if {$spot eq ""} {
    error "no free site within $::spare_spot_reach um for [$inst getName]"
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Plan of record
set plan [open $::env(FLOW_DIR)/spares.txt w]
puts $plan "# Generated by flow/spares.tcl at placement; do not edit."
puts $plan "# group unit instance master x_um y_um"
set kind_counts [dict create]
set spare_area  0.0
set spare_cells 0
set group_count 0
foreach {unit clock patterns} $spare_units {
  if {![dict exists $unit_points $unit]} {
    error "spare unit $unit matches no cell: $patterns"
  }
  set points [dict get $unit_points $unit]
  set count [expr {max(1, int(floor(double([llength $points]) / $spare_cells_per_group + 0.5)))}]
  set index 0
  foreach share [share_centres $points $count] {
    lassign $share anchor_x anchor_y members
    incr index
    incr group_count
    set group $spare_prefix${unit}_$index
    set cells {}
    set kept {}
    set beside {}

    # Tie and gates at the group's spot
    set tie [odb::dbInst_create $block $spare_tie_master ${group}_tie]
    place_at $tie [free_spot $spare_tie_master $anchor_x $anchor_y]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm $spare_tie_pin] connect $tie_net
    lappend cells $tie

    # Flops stand beside the nearest cell already on their clock's port
    # net, within its part's box on the trunk clock, or beside the next
    # nearest where that box has no room
    set nearest {}
    foreach sink [dict get $spare_clock_sinks $clock] {
      lappend nearest [list [span $anchor_x $anchor_y {*}[lrange $sink 0 1]] {*}$sink]
    }
    set nearest [lsort -integer -index 0 $nearest]

    dict for {kind entry} $spare_kinds {
      lassign $entry master number flop
      for {set copy 1} {$copy <= $number} {incr copy} {
        set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
        lappend cells $inst
        dict incr kind_counts $kind
        if {!$flop} {
          place_at $inst [free_spot $master $anchor_x $anchor_y]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          lappend kept $inst
          continue
        }
        set spot ""
        foreach candidate $nearest {
          lassign $candidate -> sink_x sink_y sink pin_x
          set box ""
          if {$clock eq $clock_trunk_clock} {
            set box [dict get $part_boxes [tap_part $pin_x]]
          }
          set spot [free_spot $master $sink_x $sink_y $box]
          if {$spot ne ""} {
            break
          }
        }
        place_at $inst $spot
        lappend beside [plain [$sink getName]]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect [dict get $spare_clock_nets $clock]
        [$inst findITerm SCE] connect $enable_net
        set reset_pin ""
        foreach pin {RESET_B SET_B} {
          if {[$master findMTerm $pin] ne "NULL"} {
            set reset_pin $pin
          }
        }
        if {$reset_pin eq ""} {
          error "spare flop [$master getName] has no reset or set pin"
        }
        [$inst findITerm $reset_pin] connect [dict get $spare_reset_nets $clock]
      }
    }

    # Repair must neither size, buffer nor remove the gates and their tie,
    # which can be marked only once every pin is joined. The flops stay
    # free, since the tree builder refuses a sink it may not touch.
    foreach inst [concat $kept [list $tie]] {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    foreach inst $cells {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr spare_cells
      lassign [$inst getLocation] x y
      puts $plan [format "%-16s %-9s %-30s %-32s %9.3f %9.3f" $group $unit [$inst getName] \
        [$master getName] [um $x] [um $y]]
    }
    puts [format "report: spare group %s of unit %s (%d cells) at x %.1f y %.1f um, %s flops beside %s" \
      $group $unit $members [um $anchor_x] [um $anchor_y] $clock [join [lsort -unique $beside] {, }]]
  }
}
close $plan

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set by_kind {}
dict for {kind count} $kind_counts {
  lappend by_kind "$kind $count"
}
puts [format "report: spares %d groups, %d cells with %d tie cells, %.1f um2, %.2f %% of %d placed cells" \
  $group_count $spare_cells $group_count $spare_area [expr {100.0 * $spare_cells / $placed_now}] $placed_now]
puts "report: spare cells by kind: [join $by_kind {, }]"
