# ==================================================================
# clock_trunk.tcl    clock trunk on the spine and its taps
# ==================================================================

set clock_masters [read_list $::env(FLOW_CLOCK_CELLS)]
set trunk_master  [[ord::get_db] findMaster $clock_trunk_cell]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------
# Parts of the block
# ------------------------------------------------------------------

# Each cluster is the box of its macros. The spine is the channel
# between the macro rows, and the trunk runs on its middle line.
set core [$block getCoreArea]
set spine_low  [$core yMin]
set spine_high [$core yMax]
set clusters {}
foreach {cluster pattern} $clock_clusters {
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] + [$inst_box yMax] < [$core yMin] + [$core yMax]} {
      set spine_low [expr {max($spine_low, [$inst_box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$inst_box yMin])}]
    }
    if {$box eq ""} {
      set box [list [$inst_box xMin] [$inst_box xMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$inst_box xMin])}] \
        [expr {max([lindex $box 1], [$inst_box xMax])}]]
    }
  }
  if {$box eq ""} {
    error "clock cluster $cluster has no macro matching $pattern"
  }
  lappend clusters $cluster $box
}
set spine_y [expr {($spine_low + $spine_high) / 2}]

# West of the first cluster, each cluster, and the centre between them
set cluster_names [dict keys $clusters]
set first [dict get $clusters [lindex $cluster_names 0]]
set last  [dict get $clusters [lindex $cluster_names end]]
set regions [list west [$core xMin] [lindex $first 0]]
foreach name $cluster_names {
  lappend regions $name {*}[dict get $clusters $name]
}
lappend regions centre [lindex $first 1] [lindex $last 0]

# Each region is cut into parts no wider than the tap span, and each
# part gets a tap of its own
set parts {}
foreach {name low high} $regions {
  set count [expr {max(1, int(ceil(($high - $low) / ($clock_tap_span * $dbu))))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend parts ${name}_$index [expr {$low + ($high - $low) * ($index - 1) / $count}] \
      [expr {$low + ($high - $low) * $index / $count}]
  }
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Each sink of the clock port goes to the part of the block that holds
# it, and each part's tap stands on the spine at the mean x of its
# sinks. The macro clock pins of a cluster get a tap of their own, so
# that they are balanced with the registers as a whole. A part without
# sinks gets no tap.
set root_term [$block findBTerm $clock_trunk_clock]
set root_net  [$root_term getNet]
set sinks     [$root_net getITerms]
set part_sinks [dict create]
set part_xs    [dict create]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro [[[$iterm getInst] getMaster] isBlock]
  set chosen [lindex $cluster_names end]
  foreach {name low high} [expr {$macro ? $regions : $parts}] {
    if {$x >= $low && $x <= $high} {
      set chosen [expr {$macro ? "${name}_macros" : $name}]
    }
  }
  dict lappend part_sinks $chosen $iterm
  dict lappend part_xs $chosen $x
}
foreach {name low high} $parts {
  if {![dict exists $part_xs $name]} {
    puts "report: clock part $name holds no sink of $clock_trunk_clock and gets no tap"
  }
}

# A stray register that placement pulled into a part of its own would
# get a tap and a padded tree for itself, so a part with fewer sinks
# than the minimum joins the tap nearest its sinks
set full_parts [dict filter $part_xs script {name xs} {
  expr {[string match *_macros $name] || [llength $xs] >= $clock_tap_min_sinks}
}]
dict for {name xs} $part_xs {
  if {[dict exists $full_parts $name]} {
    continue
  }
  set centre [mean $xs]
  set nearest ""
  dict for {other other_xs} $full_parts {
    if {[string match *_macros $other]} {
      continue
    }
    set gap [expr {abs([mean $other_xs] - $centre)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $other
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} {
    error "clock part $name has [llength $xs] sinks and no part to join"
  }
  dict set part_sinks $nearest [concat [dict get $part_sinks $nearest] [dict get $part_sinks $name]]
  dict unset part_sinks $name
  dict unset part_xs $name
  puts [format "report: clock part %s holds %d sinks of %s, hung on the tap of %s %.1f um away" \
    $name [llength $xs] $clock_trunk_clock $nearest [microns $nearest_gap]]
}
set taps {}
dict for {name xs} $part_xs {
  lappend taps [list [expr {round([mean $xs])}] $name]
}
set taps [lsort -integer -index 0 $taps]

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

proc trunk_buffer {name location input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $name
  return $net
}

# The port drives the entry buffer alone. The trunk runs from there to
# the spine and east along it to the last tap, with a buffer at the end
# of each of its equal segments. Every tap buffer hangs on the segment
# that passes it, so a tap adds no stage to the trunk.
foreach iterm $sinks {
  $iterm disconnect
}
set trunk_cells {}
set pin_box [$root_term getBBox]
lassign [list [expr {[$pin_box xMax] + round($clock_entry_offset * $dbu)}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] x0 y0
set rise     [expr {abs($spine_y - $y0)}]
set length   [expr {$rise + [lindex $taps end 0] - $x0}]
set segments [expr {max(1, int(ceil($length / ($clock_trunk_step * $dbu))))}]
set trunk_nets [list 0 [trunk_buffer clock_entry [list $x0 $y0] $root_net]]
for {set step 1} {$step <= $segments} {incr step} {
  set along [expr {round($length * $step / double($segments))}]
  if {$along <= $rise} {
    set location [list $x0 [expr {$y0 + ($spine_y > $y0 ? 1 : -1) * $along}]]
  } else {
    set location [list [expr {$x0 + $along - $rise}] $spine_y]
  }
  lappend trunk_nets $along [trunk_buffer clock_trunk_$step $location [lindex $trunk_nets end]]
}

set tap_nets [dict create]
foreach tap $taps {
  lassign $tap x name
  set segment 0
  foreach {along net} $trunk_nets {
    if {$along <= $rise + $x - $x0} {
      set trunk $net
      set segment [expr {$along ? $segment + 1 : 0}]
    }
  }
  dict set tap_nets $name [trunk_buffer clock_tap_$name [list $x $spine_y] $trunk]
  foreach iterm [dict get $part_sinks $name] {
    $iterm connect [dict get $tap_nets $name]
  }
  puts [format "report: clock tap %s at x %.1f um, %d sinks, on trunk segment %d" $name \
    [microns $x] [llength [dict get $part_sinks $name]] $segment]
}
puts [format "report: clock trunk of %d segments and %d taps on the spine at y %.1f um" \
  $segments [llength $taps] [microns $spine_y]]

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# The trunk is legalized and kept as built. The builder grows a tree on
# a net only when given it, and balances a tree against the insertion
# delay of the trees already standing below it. So the nets behind the
# clock gates and the macro drivers are built first, and then one tree
# under each tap and on each other clock's port.
# Each macro clock pin gets a driver of its own against the pin, so that
# the wire into the macro stays short. A long one there drew an antenna
# load cell from the route stage's repair, which is no clock cell.
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    insert_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_cell $clock_macro_cell \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_macro -net_name clock_macro_net
  }
}

detailed_placement
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
set gated_nets {}
foreach inst [$block getInsts] {
  set gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set gate 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {$gate && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [sta::is_clock [sta::db_to_sta_pin $iterm]] && [$inst getName] ni $trunk_cells} {
      lappend gated_nets [[$iterm getNet] getName]
    }
  }
}
set root_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach clock [all_clocks] {
  if {[get_name $clock] ne $clock_trunk_clock} {
    foreach source [get_property $clock sources] {
      lappend root_nets [[sta::sta_to_db_net [get_nets -of_objects $source]] getName]
    }
  }
}
puts "report: leaf trees on [llength $gated_nets] nets behind gates and drivers, then on [llength $root_nets] tap and clock nets"

# The tap trees and the trees behind gates add to the spread between
# taps, so they get a skew limit of their own in place of the flow's,
# which the builder would otherwise spend on purpose. Their leaves also
# delay the registers that no gate drives, and routing slows those
# edges, so the sink slew is held tighter there and behind the gates
# too. A gate can stand at one end of registers spread over 1 mm, so
# the cells of a gated tree stand at most a reach apart.
#
# Given a list of nets, the builder picks root and inner cells from the
# whole library, so every other buffer and inverter is barred while it
# runs. The kit's low-power clock inverters (clkinvlp) count among them,
# since the builder once took one for a leaf of a gated tree.
set barred {}
foreach cell [get_lib_cells -quiet {*/*__buf_* */*__bufbuf_* */*__bufinv_* */*__inv_* */*__clkbuf_* */*__clkinv*
    */*__clkdlybuf* */*__dly*}] {
  if {![get_property $cell dont_use] && [get_name $cell] ni $clock_masters} {
    lappend barred $cell
  }
}
set_dont_use $barred
set_max_fanout $clock_tree_fanout [current_design]
set gated_masters [lmap cell $clock_masters {
  if {[regsub {^.*__} $cell {}] in $clock_gated_barred} continue
  set cell
}]
set_dont_use [get_lib_cells [lmap cell $clock_gated_barred {string cat */sky130_fd_sc_hd__ $cell}]]
clock_tree_synthesis -buf_list $gated_masters -clk_nets $gated_nets {*}$::env(FLOW_CTS_OPTIONS) \
  -max_skew $clock_tap_skew -max_sink_slew $clock_tap_sink_slew -distance_between_buffers $clock_gate_reach
unset_dont_use [get_lib_cells [lmap cell $clock_gated_barred {string cat */sky130_fd_sc_hd__ $cell}]]
clock_tree_synthesis -buf_list $clock_masters -clk_nets $root_nets {*}$::env(FLOW_CTS_OPTIONS) \
  -max_skew $clock_tap_skew -max_sink_slew $clock_tap_sink_slew
unset_dont_use $barred
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------

# Clock pins at the end of a tree, past buffers and gates alike
proc tree_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set passed 0
    foreach output $outputs {
      if {[sta::is_clock $output]} {
        lappend pins {*}[tree_pins [get_nets -of_objects $output]]
        set passed 1
      }
    }
    if {!$passed} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tree_arrival {net} {
  return [mean [lmap pin [tree_pins $net] {get_property $pin arrival_max_rise}]]
}

# Each tap is padded to the latest of them with delay cells ahead of
# its tap buffer, which still drives the tree. A pad also loads the
# trunk, so the taps are measured again after every round, against the
# latest tap as first measured.
set pad_cells {}
set pad_counts [dict create]
set before [dict create]
dict for {name net} $tap_nets {
  dict set before $name [tree_arrival [sta::db_to_sta_net $net]]
  dict set pad_counts $name 0
}
set arrivals $before
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 0} {$round < $clock_pad_limit} {incr round} {
  set padded 0
  dict for {name net} $tap_nets {
    if {$latest - [dict get $arrivals $name] <= $clock_pad_gap} {
      continue
    }
    set tap_cell [[$net getFirstOutput] getInst]
    set box [$tap_cell getBBox]
    unset_dont_touch [get_cells [$tap_cell getName]]
    lappend pad_cells [insert_buffer -load_pins [get_pins [$tap_cell getName]/A] \
      -buffer_cell $clock_pad_cell -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_pad -net_name clock_pad_net]
    set_dont_touch [get_cells [$tap_cell getName]]
    dict incr pad_counts $name
    incr padded
  }
  if {!$padded} {
    break
  }

  # Each round's pads stand on one spot until they are legalized, and
  # timed there, their tap arrived 13 to 22 ps a pad later on routed wires
  detailed_placement
  estimate_parasitics -placement
  dict for {name net} $tap_nets {
    dict set arrivals $name [tree_arrival [sta::db_to_sta_net $net]]
  }
}
foreach cell $pad_cells {
  set_dont_touch $cell
}
dict for {name net} $tap_nets {
  puts [format "report: clock tap %s tree %.3f ns, padded by %d cells to %.3f ns" $name \
    [dict get $before $name] [dict get $pad_counts $name] [dict get $arrivals $name]]
}
