# ==================================================================
# cts.tcl    clock trees, timing repair and legality
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

set input_db place.odb
set ::clock_tree_built 0
source flow/load.tcl
set_dont_use [get_lib_cells [read_list $::env(FLOW_DONT_USE)]]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_cells -left 1 -right 1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/clock_trunk.tcl

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the constraints are read again. Shift mode
# joins here, since its paths between the two trees need hold repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# In shift mode the tester drives both clocks in phase, and the bridge
# paths between the two trees then need hold. The other clock's short
# tree is delayed at its root to the trunk clock's mean arrival instead
# of padding each of those paths.
proc mean_arrival {clock} {
  set sum 0.0
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set core_arrival [mean_arrival $clock_trunk_clock]
set pin_box [[$block findBTerm $clock_delayed] getBBox]
set root_x  [expr {[$pin_box xMax] / double($dbu) + $clock_delay_offset}]
set root_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / (2.0 * $dbu)}]
for {set count 0} {$count < $clock_delay_limit} {incr count} {
  set gap [expr {$core_arrival - [mean_arrival $clock_delayed]}]
  if {$gap < $clock_delay_gap} {
    break
  }
  insert_buffer -net $clock_delayed -buffer_cell $clock_delay_cell -location [list $root_x $root_y] \
    -buffer_name ${clock_delayed}_delay -net_name ${clock_delayed}_delay
  estimate_parasitics -placement
}
puts [format "report: %s delayed by %d cells, mean arrival %.3f ns against %.3f ns of %s" \
  $clock_delayed $count [mean_arrival $clock_delayed] $core_arrival $clock_trunk_clock]

report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design_around_chains
repair_timing -setup -setup_margin $cts_setup_margin {*}$::env(FLOW_REPAIR_OPTIONS)
repair_timing -hold -hold_margin $cts_hold_margin

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_DIR)/cts_legality.rpt
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Latency and slew at every clock pin, worst over the corners. The
# lockup latches open on the falling edge, so their latency counts from it.
proc clock_arrival {pin} {
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      if {$edge eq "fall"} {
        set period [get_property [lindex [get_property $pin clocks] 0] period]
        set time [expr {$time - $period / 2.0}]
      }
      return $time
    }
  }
  return ""
}

set macro_pins {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macro_pins $pin
      }
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -hier *]] {
  if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
set worst_slew 0.0
set worst_pin  ""
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
puts [format "report: worst clock slew %.3f ns at %s" $worst_slew $worst_pin]
if {$worst_slew > $clock_slew_limit} {
  error "clock slew over $clock_slew_limit ns"
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [clock_arrival $pin]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  set latencies [lsort -real $latencies]
  set spread [expr {[lindex $latencies end] - [lindex $latencies 0]}]
  puts [format "report: %s latency %.3f to %.3f ns, spread %.3f ns over %d pins" \
    $clock [lindex $latencies 0] [lindex $latencies end] $spread [llength $latencies]]
}

# Each macro clock against the registers on its read data and address
foreach pin $macro_pins {
  set macro [get_property [get_property $pin instance] full_name]
  set partners {}
  foreach end [get_fanout -from [get_pins $macro/dout0*] -endpoints_only] {
    if {[get_property $end direction] eq "input"} {
      foreach other [get_pins -of_objects [get_property $end instance]] {
        if {[get_property $other is_register_clock]} {
          lappend partners $other
        }
      }
    }
  }
  foreach start [get_fanin -to [get_pins "$macro/addr0* $macro/csb0 $macro/web0"] -startpoints_only] {
    if {[sta::is_clock $start]} {
      lappend partners $start
    }
  }
  set sum 0.0
  set count 0
  foreach partner [lsort -unique $partners] {
    set sum [expr {$sum + [clock_arrival $partner]}]
    incr count
  }
  puts [format "report: %s clock %.3f ns, its %d registers %.3f ns on average" \
    $macro [clock_arrival $pin] $count [expr {$count ? $sum / $count : 0.0}]]
}

report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max
report_checks -corner fast -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
