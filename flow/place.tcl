# ==================================================================
# place.tcl    placement, scan stitching and legality
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(FLOW_DIR)/scan.odb
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------
# Constraints and wire model
# ------------------------------------------------------------------

# A constraint that names nothing is a fault here, not a warning
set unmatched 0
foreach sdc $::env(FLOW_SDC) {
  tee -variable sdc_log [list read_sdc -mode func $sdc]
  foreach line [split $sdc_log \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      puts "constraint: $line"
      incr unmatched
    }
  }
}
if {$unmatched} {
  error "$unmatched constraints match nothing"
}
source flow/clock_plan.tcl
plan_clock_arrival

source $::env(FLOW_RC)
set dont_use {}
set list_file [open $::env(FLOW_DONT_USE)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend dont_use {*}$line
  }
}
close $list_file
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core_box [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    error "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# The floorplan's regions steer the first pass only. Buffers that the
# timing passes and repairs add join no region, and the placer would
# push them out of every region box, far from their loads.
global_placement -density $place_density -random_seed $place_seed
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Interface cells at their pins
# ------------------------------------------------------------------

# The first cells that an input reaches and the cell that drives an
# output are found through buffers and placed at their pin, then held
# there while the timing-driven pass places the rest of the logic.
proc port_buffer {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::port_buffer_cells {
    if {[string match sky130_fd_sc_hd__$pattern $name]} {
      return 1
    }
  }
  return 0
}

proc exempt_port {name} {
  foreach pattern $::port_cell_exempt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc interface_cells {bterm} {
  set cells {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        lappend cells $inst
        if {![port_buffer $inst]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {($input ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_spots [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [exempt_port $name]} {
    continue
  }
  set cells [interface_cells $bterm]
  if {![llength $cells]} {
    error "port $name reaches no cell"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core_box xMin] + [dbu $port_cell_depth], min([$core_box xMax] - [dbu $port_cell_depth], $x))}]
  set y [expr {max([$core_box yMin] + [dbu $port_cell_depth], min([$core_box yMax] - [dbu $port_cell_depth], $y))}]
  foreach inst $cells {
    dict lappend port_spots $inst [list $x $y]
  }
}

set spot_count [dict create]
dict for {inst spots} $port_spots {
  set x [expr {round([tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 0}]] / double([llength $spots]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 1}]] / double([llength $spots]))}]
  set key "$x $y"
  dict incr spot_count $key
  set step [expr {([dict get $spot_count $key] - 1) * $row_height}]
  if {$y < [$core_box yMin] + [dbu [expr {2 * $port_cell_depth}]]} {
    set y [expr {$y + $step}]
  } elseif {$y > [$core_box yMax] - [dbu [expr {2 * $port_cell_depth}]]} {
    set y [expr {$y - $step}]
  } else {
    set x [expr {$x + $step}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "report: [dict size $port_spots] interface cells placed at the pins of their ports"

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
dict for {inst spots} $port_spots {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Port captures of the west units
# ------------------------------------------------------------------

# A register of the units that the first pass holds in the west column
# that captures a port of another edge (record_stall takes rec_valid and
# rec_ready) is placed with its private cone beside that port's other
# loads. Pulled west by its one output, it would bring a 2 mm wire into
# the port's budget, where the wire from the register onward has a whole
# cycle.
proc in_west_column {inst} {
  foreach pattern $::region_west {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc west_edge_port {name} {
  foreach pattern [concat $::pins_west $::async_ports] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set captures 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![in_west_column $inst]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }

  # Data cone back to registers and ports
  set cone {}
  set ports {}
  set nets [list [$data getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && ![west_edge_port [$bterm getName]]} {
          lappend ports $bterm
        }
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] ||
            [[$driver getMaster] isBlock] || $driver in $cone} {
          continue
        }
        lappend cone $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {![llength $ports]} {
    continue
  }

  # Private cone cells of the west column only
  set moved [list $inst]
  foreach cell $cone {
    set private [in_west_column $cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni [concat $cone $inst]} {
          set private 0
        }
      }
    }
    if {$private} {
      lappend moved $cell
    }
  }

  # Centre of the port's loads outside the west column
  set xs {}
  set ys {}
  foreach bterm $ports {
    foreach load [[$bterm getNet] getITerms] {
      if {[in_west_column [$load getInst]]} {
        continue
      }
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  foreach cell $moved {
    $cell setLocation $x $y
  }
  puts "report: [$inst getName] captures [lsort -unique [lmap bterm $ports {$bterm getName}]] and is placed\
    with [expr {[llength $moved] - 1}] cone cells at ([um $x], [um $y]) um, beside the port's loads"
  incr captures
}
puts "report: $captures registers of the west units placed beside the ports they capture"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source flow/spares.tcl

# ------------------------------------------------------------------
# Scan chains and repair
# ------------------------------------------------------------------

source flow/scan_stitch.tcl
source flow/macro_pins.tcl

buffer_ports
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Long repeater chains
# ------------------------------------------------------------------

# Each channel's write data, address and enables run up to 3 mm from the
# register bank to its macros, and the image read data back, through the
# weak repeaters of the timing-driven pass. A weak repeater's delay
# follows its wire's capacitance, which the estimates miss by up to a
# third on single nets, and later stages buffered these chains again
# after the clock tree. The chains are therefore built again here from
# strong repeaters at a shorter length, and the repeaters are kept from
# resizing and removal to the end. Later design repair leaves their nets
# alone, and hold padding still reaches them.
proc repeater {inst} {
  set kind [regsub {^.*__} [[$inst getMaster] getName] {}]
  foreach pattern $::bus_repeater_kinds {
    if {[string match $pattern $kind]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The chain of a load pin back to its source, as nets and repeaters
proc chain_of {iterm} {
  set net [$iterm getNet]
  set nets {}
  set cells {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[$cell getMaster] eq [$::db findMaster $::tie_cell]} {
      return {}
    }
    if {![$net isDoNotTouch]} {
      lappend nets $net
    }
    if {![repeater $cell]} {
      break
    }
    if {![$cell isDoNotTouch]} {
      lappend cells $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list $nets $cells]
}

proc chain_span {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Chains into a macro input over bus_net_length, and chains into any other
# cell over bus_route_length
proc long_chains {} {
  set nets {}
  set cells {}
  foreach inst [$::block getInsts] {
    set macro [[$inst getMaster] isBlock]
    if {!$macro && [repeater $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        continue
      }
      if {!$macro} {
        set driver [driver_of $net]
        if {$driver eq "" || ![repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
          continue
        }
      }
      lassign [chain_of $iterm] chain_nets chain_cells
      if {[llength $chain_nets] &&
          [chain_span $chain_nets] > ($macro ? $::bus_net_length : $::bus_route_length)} {
        lappend nets {*}$chain_nets
        lappend cells {*}$chain_cells
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $cells]]
}

# Buffers of the chains go, inverters stay for their polarity
lassign [long_chains] bus_nets bus_cells
set old_buffers [lmap cell $bus_cells {
  if {[string match *inv* [[$cell getMaster] getName]]} continue
  $cell getName
}]
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}

lassign [long_chains] bus_nets bus_cells
set held [lmap net [$block getNets] {
  if {[$net isDoNotTouch] || $net in $bus_nets || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  set net
}]
set barred [lmap cell [get_lib_cells [lmap pattern $bus_barred_cells {string cat */sky130_fd_sc_hd__ $pattern}]] {
  if {[get_name $cell] in $dont_use} continue
  set cell
}]
set_dont_use $barred
repair_design -max_wire_length $bus_wire_length -slew_margin $bus_slew_margin -cap_margin $bus_slew_margin
unset_dont_use $barred
foreach net $held {
  $net setDoNotTouch 0
}

lassign [long_chains] bus_nets bus_cells
set resized 0
foreach cell $bus_cells {
  if {[string match *inv* [[$cell getMaster] getName]] && [[$cell getMaster] getName] ne $bus_inverter_cell} {
    replace_cell [$cell getName] $bus_inverter_cell
    incr resized
  }
  $cell setDoNotTouch 1
}
puts "report: [llength $bus_nets] nets of long repeater chains, [llength $old_buffers]\
  buffers taken out, [llength $bus_cells] repeaters kept, $resized inverters made $bus_inverter_cell"

# Both modes hold the scan enable constant, and a constant net gets no
# slew repair, yet the enable switches between shift and capture and
# sign-off judges its tree. It is freed for the repair only.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports $scan_enable_port]

# Every net that reaches a clock pin is kept out of timing repair, which
# would otherwise buffer the gated clock nets as data. The clock tree is
# built on them in the next stage, so the mark is lifted again after.
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      lappend clock_nets [sta::db_to_sta_net [$iterm getNet]]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
set_dont_touch $clock_nets
repair_timing -setup -setup_margin $place_setup_margin

# Shift mode joins for the hold repair, since the tester's clocks in phase
# and the reset bypass give its port paths hold needs of their own
foreach sdc $::env(FLOW_SHIFT_SDC) {
  read_sdc -mode shift $sdc
}
define_scene shift_slow -mode shift -liberty $::env(FLOW_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FLOW_FAST_LIBS)
set_mode shift
plan_clock_arrival
set_mode func
repair_timing -hold -hold_margin $place_hold_margin
unset_dont_touch $clock_nets
puts "report: placement repaired to a setup margin of $place_setup_margin ns and a hold margin of $place_hold_margin ns, [llength $clock_nets] clock nets kept out"

# Input ports that meet logic
# Setup repair can rebuffer a port's own net so that a register hangs on
# the port beside the buffer (rst_n at seed 2), and sign-off wants a
# buffer between every switching port and its logic, so such a net gets
# one at its pin. The test-mode ports hold one value in every mode.
set rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in [list $scan_enable_port $scan_mode_port]} {
    continue
  }
  set logic 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set clock 1
    }
    set buffer 0
    foreach pattern $port_repair_passes {
      if {[string match $pattern [regsub {^.*__} [[[$iterm getInst] getMaster] getName] {}]]} {
        set buffer 1
      }
    }
    if {!$buffer} {
      set logic 1
    }
  }
  if {!$logic || $clock} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_repair_cell \
    -location [list [um $x] [um $y]] -buffer_name port_repair -net_name port_repair_net
  lappend rebuffered [$bterm getName]
}
puts "report: [llength $rebuffered] input ports given a buffer again after repair: $rebuffered"

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_DIR)/place_legality.rpt
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are unconnected"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/place_$net.rpt
}

# ------------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------------

estimate_parasitics -placement

# The timer's check also lists endpoints that only a max_delay from an
# unclocked port bounds (the reset synchronizer inputs), so an endpoint
# counts as open only when no path to it has a required time.
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
set open_ends 0
foreach line [split $setup_log \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    puts "constraint: $name is unconstrained"
    incr open_ends
  }
}
if {$open_ends} {
  error "$open_ends unconstrained endpoints"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr placed
  }
}
puts [format "report: utilization %.2f %% (cells %.0f, taps %.0f, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  $cell_area $tap_area $macro_area $core_area]
puts "report: placed cells $placed (taps, fill and decap left out)"

# The scan enable must reach its cells through a buffer tree
set level [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_buffers 0
set enable_pins  0
set widest       0
set depth        0
while {[llength $level]} {
  incr depth
  set next {}
  foreach net $level {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "A" && [regexp {__(buf|inv|clkbuf)_} [$master getName]]} {
        incr tree_buffers
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr enable_pins
      }
    }
  }
  set level $next
}
puts "report: scan enable tree of $tree_buffers buffers in $depth levels to $enable_pins pins, widest net $widest loads"
if {$widest > $max_fanout} {
  error "scan enable tree has a net of $widest loads"
}

# Every port 1 input of a macro has a tie cell beside it
set far_ties 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set port1 0
    foreach pattern $sram_port1_inputs {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set port1 1
      }
    }
    if {!$port1} {
      continue
    }
    set tie ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set tie [$driver getInst]
      }
    }
    set pin [$iterm getBBox]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$tie eq "" || [[$tie getMaster] getName] ne $tie_cell} {
      puts "tie: $name is not driven by a tie cell"
      incr far_ties
      continue
    }
    set tie_box [$tie getBBox]
    set distance [expr {abs([$pin xMin] - [$tie_box xMin]) + abs([$pin yMin] - [$tie_box yMin])}]
    if {$distance > $max_tie_distance * $dbu} {
      puts "tie: [$tie getName] is [um $distance] um from $name"
      incr far_ties
    }
  }
}
if {$far_ties} {
  error "$far_ties port 1 pins lack a tie cell within $max_tie_distance um"
}

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

# The chip grid may reach the met5 straps only at the block's west and
# east edges, so the drop is taken with sources at the strap ends, each
# macro at its power budget and the cells at a fixed input activity.
foreach inst $macros {
  set_pdnsim_inst_power -inst [string map {\\ {}} [$inst getName]] -power $sram_power
}
set_power_activity -input -activity $ir_activity
foreach net [list $power_net $ground_net] {
  set volts [expr {$net eq $power_net ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources [open $::env(FLOW_DIR)/place_$net.vsrc w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [um [$box getDY]]
      puts $sources "[um [expr {[$box xMin] + [$box getDY] / 2}]],$y,$size,$volts"
      puts $sources "[um [expr {[$box xMax] - [$box getDY] / 2}]],$y,$size,$volts"
    }
  }
  close $sources
  tee -variable ir_log [list analyze_power_grid -net $net -corner slow \
    -vsrc $::env(FLOW_DIR)/place_$net.vsrc]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $ir_log -> drop]} {
    error "no IR drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $supply_volts}]
  puts [format "report: IR drop on %s %.2f mV, %.2f %% of %.2f V" $net [expr {1000 * $drop}] $percent $supply_volts]
  if {$percent > $ir_limit} {
    error "IR drop on $net is over $ir_limit %"
  }
}

report_tns
report_wns
report_worst_slack -max -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db      $::env(FLOW_DIR)/place.odb
write_def     $::env(FLOW_DIR)/place.def
write_verilog $::env(FLOW_DIR)/place.v
