# ==================================================================
# floorplan.tcl    outline, macros, pins and taps
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_site {x direction} {
  set offset [expr {$x - $::core_x0}]
  if {$direction eq "up"} {
    incr offset [expr {$::site_width - 1}]
  }
  return [expr {$::core_x0 + ($offset / $::site_width) * $::site_width}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ==================================================================
# Outline
# ==================================================================

# Cell area as placed: every flip-flop counts as its scan twin
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName] -> base]} {
    set twin [$db findMaster ${scan_twin_prefix}$base]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set site_master [$db findMaster $tap_cell]
set site_width  [[$site_master getSite] getWidth]
set row_height  [[$site_master getSite] getHeight]

# Taps stand in a checkerboard, one per two tap distances in each
# row, so their area is a fixed share of the free row area.
set tap_share [expr {[master_area $site_master] / ([um $row_height] * 2.0 * $tap_distance)}]
set target    [expr {$utilization / 100.0}]
set core_need [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target - $tap_share)}]

# Die is aspect_ratio to 1 within one site; core is on the site grid
set margin_x [dbu $core_margin_x]
set margin_y [dbu $core_margin_y]
set rows [expr {int(sqrt($core_need / $aspect_ratio) / [um $row_height])}]

# A block that keeps the outline of its RTL freeze starts from that many
# rows, since its netlist's area would size the outline afresh
if {$outline_rows ne ""} {
  set rows $outline_rows
}
while {1} {
  set core_height [expr {$rows * $row_height}]
  set die_height  [expr {$core_height + 2 * $margin_y}]
  set die_width   [expr {int($aspect_ratio * $die_height / $site_width) * $site_width}]
  set core_width  [expr {$die_width - 2 * $margin_x}]
  if {[um $core_width] * [um $core_height] >= $core_need || $outline_rows ne ""} {
    break
  }
  incr rows
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] \
                   [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
make_tracks

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

puts [format "outline: die %s x %s um, core %s x %s um, %d flops, cells %.0f um2, macros %.0f um2" \
  [um $die_width] [um $die_height] [um $core_width] [um $core_height] $flop_count $cell_area $macro_area]

# ==================================================================
# Macros
# ==================================================================

set sram_master [$db findMaster $sram_cell]
set sram_width  [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# Port 0 edges in the LEF: the long edge with most port 0 pins, and
# the short edge that holds the rest
array set edge_pins {left 0 right 0 bottom 0 top 0}
foreach mterm [$sram_master getMTerms] {
  set name [$mterm getName]
  set port0 0
  foreach pattern $sram_port0_pins {
    if {[string match $pattern $name]} {
      set port0 1
    }
  }
  if {!$port0} {
    continue
  }
  set box [$mterm getBBox]
  set distance [dict create \
    left   [$box xMin] \
    right  [expr {$sram_width - [$box xMax]}] \
    bottom [$box yMin] \
    top    [expr {$sram_height - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  incr edge_pins($nearest)
}
set long_edge  [expr {$edge_pins(bottom) >= $edge_pins(top) ? "bottom" : "top"}]
set short_edge [expr {$edge_pins(left) >= $edge_pins(right) ? "left" : "right"}]

# DEF orientation, odb name and where each LEF edge ends up
set orient_map {
  N  {R0   {left left   right right  bottom bottom  top top}}
  S  {R180 {left right  right left   bottom top     top bottom}}
  FN {MY   {left right  right left   bottom bottom  top top}}
  FS {MX   {left left   right right  bottom top     top bottom}}
}

# North row faces the spine with its bottom, east column faces the
# gap with its left
set slot_faces {
  NW {bottom right}
  NE {bottom left}
  SW {top right}
  SE {top left}
}
foreach {slot orient} $sram_orient {
  lassign [dict get $orient_map $orient] odb_orient edges
  lassign [dict get $slot_faces $slot] spine_side gap_side
  if {[dict get $edges $long_edge] ne $spine_side || [dict get $edges $short_edge] ne $gap_side} {
    foreach candidate [dict keys $orient_map] {
      set candidate_edges [lindex [dict get $orient_map $candidate] 1]
      if {[dict get $candidate_edges $long_edge] eq $spine_side && [dict get $candidate_edges $short_edge] eq $gap_side} {
        error "macro slot $slot: $orient puts port 0 away from the spine or gap, $candidate would not"
      }
    }
    error "macro slot $slot: no orientation faces port 0 to the spine and gap"
  }
  set slot_orient($slot) $odb_orient
}

# Columns: channel 0 from the west column on, channel 1 against the
# east edge
set gap [dbu $column_gap]
set edge_space [dbu $macro_edge_space]
set column(0,W) [snap_site [expr {$core_x0 + [dbu $west_column]}] up]
set column(0,E) [snap_site [expr {$column(0,W) + $sram_width + $gap}] up]
set column(1,E) [snap_site [expr {$core_x1 - $edge_space - $sram_width}] down]
set column(1,W) [snap_site [expr {$column(1,E) - $gap - $sram_width}] down]
if {$column(1,W) - $column(0,E) - $sram_width < $gap} {
  error "outline too narrow for two macro clusters"
}

# Rows: each top edge a little above a multiple of the SRAM grid,
# which routed clean where other offsets overflowed at the macro pins
set grid [dbu $sram_grid]
lassign [list [dbu [lindex $sram_top_offset 0]] [dbu [lindex $sram_top_offset 1]]] offset_low offset_high
set top_max [expr {$core_y1 - $edge_space}]
set step [expr {($top_max - $offset_low) / $grid}]
set north_top [expr {$step * $grid + min($offset_high, $top_max - $step * $grid)}]
set top_min [expr {$core_y0 + $edge_space + $sram_height}]
set step [expr {int(ceil(double($top_min - $offset_high) / $grid))}]
set south_top [expr {$step * $grid + max($offset_low, $top_min - $step * $grid)}]
set row_y(N) [expr {$north_top - $sram_height}]
set row_y(S) [expr {$south_top - $sram_height}]
if {$row_y(N) - $south_top < [dbu $min_spine]} {
  error "spine of [um [expr {$row_y(N) - $south_top}]] um is below $min_spine um"
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_ch([01])\D+u_sram([0-3])\D} $name -> channel index]} {
    error "macro $name is not in a channel slot"
  }
  set slot [dict get $sram_slots $index]
  set x $column($channel,[string index $slot 1])
  set y $row_y([string index $slot 0])
  place_macro -macro_name [string map {\\ {}} $name] \
    -location [list [um $x] [um $y]] -orientation $slot_orient($slot) -exact
  lappend srams $inst
  puts "macro: $name $slot $slot_orient($slot) at [um $x] [um $y]"
}
if {[llength $srams] != 8} {
  error "expected 8 macros, found [llength $srams]"
}

# Halos and keep-outs
set halo [dbu $macro_halo]
foreach inst $srams {
  set box [$inst getBBox]
  create_blockage -inst [string map {\\ {}} [$inst getName]] -region [list \
    [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] \
    [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]]
}

# The placer fills the channels between columns and routing then
# overflows at their mouths, so the channels get soft blockages.
foreach channel {0 1} {
  foreach row {N S} {
    set x0 [expr {$column($channel,W) + $sram_width + $halo}]
    set x1 [expr {$column($channel,E) - $halo}]
    set y0 $row_y($row)
    set y1 [expr {$row_y($row) + $sram_height}]
    create_blockage -soft -region [list [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# ==================================================================
# Regions
# ==================================================================

# The units go where the floorplan puts them: the AHB-Lite side in the
# west column, each walker on its cluster's spine and the stream units
# of each channel in its half of the centre. The placer keeps other
# cells out of a region, so each region stays a margin clear of the
# macros, where the ties and the cells at the macro pins belong.
set keep          [expr {$halo + [dbu $region_margin]}]
set spine_y0      [expr {$south_top + $keep}]
set spine_y1      [expr {$row_y(N) - $keep}]
set centre_middle [expr {($column(0,E) + $sram_width + $column(1,W)) / 2}]
# The record arbiter and the formatters stand under the record span, so
# that the record link's ready and valid logic lies at its pins and the
# long wires carry the formatters' registered inputs instead
set die [$block getDieArea]
set places $::env(FLOW_DIR)/pin_places.txt
exec python3 scripts/pin_plan.py --plan $pin_plan --die [um [$die dx]] [um [$die dy]] --out $places
set record_xs {}
foreach line [split [exec cat $places] \n] {
  if {[string match $record_pins [lindex $line 0]]} {
    lappend record_xs [dbu [lindex $line 2]] [dbu [lindex $line 4]]
  }
}
if {![llength $record_xs]} {
  error "the pin plan holds no pin matching $record_pins"
}
set record_x0 [expr {max($column(0,E) + $sram_width + $keep, [tcl::mathfunc::min {*}$record_xs] - [dbu $record_overhang])}]
set record_x1 [expr {[tcl::mathfunc::max {*}$record_xs] + [dbu $record_overhang]}]

set region_boxes [dict create \
  record  [list $record_x0 [expr {$core_y1 - [dbu $record_depth]}] $record_x1 $core_y1] \
  west    [list $core_x0 $core_y0 [expr {$column(0,W) - $keep}] $core_y1] \
  spine0  [list $column(0,W) $spine_y0 [expr {$column(0,E) + $sram_width}] $spine_y1] \
  spine1  [list $column(1,W) $spine_y0 [expr {$column(1,E) + $sram_width}] $spine_y1] \
  centre0 [list [expr {$column(0,E) + $sram_width + $keep}] $core_y0 $centre_middle $core_y1] \
  centre1 [list $centre_middle $core_y0 [expr {$column(1,W) - $keep}] $core_y1]]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set patterns [set region_$name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name holds no cells: $patterns"
  }
  puts "region: $name [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]], $members cells"
}

# ==================================================================
# Port 1 tie cells
# ==================================================================

# Each macro edge that carries port 1 inputs gets its own tie cell,
# so that the ties sit in the rows beside that edge.
set tie_master [$db findMaster $tie_cell]
set old_ties {}
set tie_groups {}
foreach inst $srams {
  set box [$inst getBBox]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set port1 0
    foreach pattern $sram_port1_inputs {
      if {[string match $pattern $name]} {
        set port1 1
      }
    }
    if {!$port1} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$name is unconnected"
    }
    set level ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq $tie_master} {
        set level [[$driver getMTerm] getName]
        lappend old_ties [$driver getInst]
      }
    }
    if {$level eq ""} {
      error "[$inst getName]/$name is not driven by a tie cell"
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict lappend groups $edge [list $iterm $level]
  }
  dict for {edge members} $groups {
    set tie_name "[string map {\\ {}} [$inst getName]]_port1_tie_$edge"
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm level
      set net_name "${tie_name}_[string tolower $level]"
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [$tie findITerm $level] connect $net
      }
      $iterm disconnect
      $iterm connect $net
      set pin [$iterm getBBox]
      incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set count [llength $members]
    lappend tie_groups [list $tie $edge [expr {$x / $count}] [expr {$y / $count}]]
  }
}

# Shared ties that lost all their loads go
foreach tie [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
}

# ==================================================================
# Taps
# ==================================================================

tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# A cell's wells are tapped from its own row or from the neighbour
# that shares each well; short rows beside macros may have neither,
# and get taps of their own here.
set tap_master [$db findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set reach      [dbu $tap_reach]

proc tap_centres {y} {
  set centres {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] eq $::tap_master} {
      set box [$inst getBBox]
      if {[$box yMin] == $y} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer $centres]
}

proc worst_distance {x0 x1 centres} {
  set left  [expr {$x0 + $::site_width / 2}]
  set right [expr {$x1 - $::site_width / 2}]
  if {![llength $centres]} {
    return [expr {$right - $left + $::reach + 1}]
  }
  set worst 0
  foreach point [list $left $right] {
    set nearest [expr {abs($point - [lindex $centres 0])}]
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($point - $centre))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    set middle [expr {($a + $b) / 2}]
    if {$middle > $left && $middle < $right} {
      set worst [expr {max($worst, ($b - $a) / 2)}]
    }
  }
  return $worst
}

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc row_worst {row} {
  set box [$row getBBox]
  set y [$box yMin]
  set up   [expr {$y + $::row_height}]
  set down [expr {$y - $::row_height}]
  if {[$row getOrient] eq "R0"} {
    set neighbours [list $up $down]
  } else {
    set neighbours [list $down $up]
  }
  set own {}
  if {[dict exists $::taps_by_row $y]} {
    set own [dict get $::taps_by_row $y]
  }
  set worst 0
  foreach neighbour $neighbours {
    set centres $own
    if {[dict exists $::taps_by_row $neighbour]} {
      lappend centres {*}[dict get $::taps_by_row $neighbour]
    }
    set centres [lsort -integer $centres]
    set worst [expr {max($worst, [worst_distance [$box xMin] [$box xMax] $centres])}]
  }
  return $worst
}

set added 0
foreach row [$block getRows] {
  if {[row_worst $row] <= $reach} {
    continue
  }
  set box [$row getBBox]
  set y [$box yMin]
  set own {}
  if {[dict exists $taps_by_row $y]} {
    set own [lsort -integer [dict get $taps_by_row $y]]
  }
  set point [expr {[$box xMin] + $site_width / 2}]
  set right [expr {[$box xMax] - $site_width / 2}]
  while {$point <= $right} {
    set covered -1
    foreach centre $own {
      if {abs($centre - $point) <= $reach} {
        set covered $centre
      }
    }
    if {$covered < 0} {
      set x [expr {min($point + $reach - $tap_width, [$box xMax] - $tap_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_master TAP_ROW_END_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      set covered [expr {$x + $tap_width / 2}]
      lappend own $covered
      set own [lsort -integer $own]
      dict lappend taps_by_row $y $covered
      incr added
    }
    set point [expr {$covered + $reach + 1}]
  }
}

set far_rows 0
foreach row [$block getRows] {
  set worst [row_worst $row]
  if {$worst > $reach} {
    incr far_rows
    set box [$row getBBox]
    puts "tap: row [$row getName] at [um [$box xMin]] [um [$box yMin]] has sites [um $worst] um from a tap"
  }
}
puts "taps: $added added beside macros"
if {$far_rows} {
  error "$far_rows rows have sites beyond $tap_reach um of a tap"
}

# Every tie group needs a row beside its macro edge
foreach group $tie_groups {
  lassign $group tie edge x y
  set nearest -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {$dx + $dy}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest < 0 || $nearest > [dbu $tie_reach]} {
    error "tie [$tie getName] has no row within $tie_reach um of its pins"
  }
}

# ==================================================================
# Pins
# ==================================================================

set centre_x0 [expr {$column(0,E) + $sram_width + $halo}]
set centre_x1 [expr {$column(1,W) - $halo}]
set centre_xm [expr {($centre_x0 + $centre_x1) / 2}]
set edges [list \
  $pins_west       left: \
  $pins_south_west bottom:[um $centre_x0]-[um $centre_xm] \
  $pins_south_east bottom:[um $centre_xm]-[um $centre_x1] \
  $pins_north      top:[um $centre_x0]-[um $centre_x1]]

# Each port takes the edge that the settings give it, and each pin the
# place that the pin plan gives it, drawn from its shape's corners
set sides {}
foreach {patterns region} $edges {
  lassign [split $region :] side range
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      dict set sides [get_full_name $port] [list $side {*}[split $range -]]
    }
  }
}
foreach port [get_ports *] {
  if {![dict exists $sides [get_full_name $port]]} {
    error "port [get_full_name $port] has no edge"
  }
}

set held {}
set place_file [open $places]
foreach line [split [read $place_file] \n] {
  if {[regexp {^\s*(#|pin\s|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "$places: unread line '$line'"
  }
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![dict exists $sides $name]} {
    error "the pin plan names $name, which is no port of the block"
  }
  lassign [dict get $sides $name] side low high
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set on_side [dict get [dict create \
    left   [expr {$x0 == 0}] \
    bottom [expr {$y0 == 0}] \
    top    [expr {abs($y1 - [um [$die yMax]]) < 0.001}]] $side]
  if {!$on_side || ($low ne "" && ($centre_x < $low || $centre_x > $high))} {
    error "the pin plan puts $name off its edge, $side $low $high"
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus PLACED
  lappend held $name
}
close $place_file
foreach port [dict keys $sides] {
  if {$port ni $held} {
    error "port $port has no place in the pin plan"
  }
}
puts "pins: [llength $held] placed from the pin plan $pin_plan"

# ==================================================================
# Utilization
# ==================================================================

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {[um $core_width] * [um $core_height]}]
set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f %% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
  $used $cell_area $tap_area $macro_area $core_area]
if {abs($used - $utilization) > 1.0} {
  error [format "utilization %.2f %% is off the %.1f %% target" $used $utilization]
}

write_db  $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
