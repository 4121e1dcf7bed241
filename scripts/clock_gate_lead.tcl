# ==================================================================
# clock_gate_lead.tcl    clock-gate lead on the built tree, fitted
# ==================================================================

# Run on a routed netlist and its extraction at one corner, given as to
# the timing checks. Each clock gate's lead is the mean clock arrival
# of its clock's registers less the arrival at the gate's clock pin. The
# leads are fitted as base + step x log2(registers behind the gate) and
# set against the planned values of the settings, with the mean arrival
# of each clock that placement plans too.
source scripts/timing_load.tcl
source flow/settings.tcl

proc passes_clock {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Register clock pins behind a pin of the tree, past its buffers
proc tree_registers {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[passes_clock $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[tree_registers $output]
      }
    } else {
      lappend found [get_full_name $load]
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Mean register arrival of each clock
# ------------------------------------------------------------------

set clock_of [dict create]
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    dict set clock_of [get_full_name $pin] $name
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "FIGURE clock_mean_arrival_%s_ns %.3f" $name [dict get $means $name]]
}

# ------------------------------------------------------------------
# Leads
# ------------------------------------------------------------------

lassign $clock_gate_lead base step
set rows {}
foreach pattern $clock_gate_cells {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == $clock_gate_in"]
    set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == $clock_gate_out"]
    # Latches, such as a lockup latch behind a gate, join no mean
    set registers [lmap pin [tree_registers $gated_pin] {
      expr {[dict exists $clock_of $pin] ? $pin : [continue]}
    }]
    set clocks [lsort -unique [lmap pin $registers {dict get $clock_of $pin}]]
    if {[llength $clocks] != 1} {
      error "clock gate [get_full_name $cell] drives registers of clocks {$clocks}"
    }
    set lead [expr {[dict get $means $clocks] - [get_property $clock_pin arrival_max_rise]}]
    set count [llength $registers]
    set planned [expr {$base + $step * log($count) / log(2)}]
    lappend rows [list [get_full_name $cell] $clocks $count $lead $planned]
  }
}
if {[llength $rows] < 3} {
  error "[llength $rows] clock gates found, too few to fit"
}

# Least squares on log2 of the register count
set n [llength $rows]
set sx 0.0
set sy 0.0
set sxx 0.0
set sxy 0.0
foreach row $rows {
  lassign $row name clock count lead planned
  set x [expr {log($count) / log(2)}]
  set sx  [expr {$sx + $x}]
  set sy  [expr {$sy + $lead}]
  set sxx [expr {$sxx + $x * $x}]
  set sxy [expr {$sxy + $x * $lead}]
}
set fit_step [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
set fit_base [expr {($sy - $fit_step * $sx) / $n}]

set fit_errors {}
set planned_errors {}
puts [format "%-50s %-8s %9s %8s %8s" gate clock registers lead planned]
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row name clock count lead planned
  set x [expr {log($count) / log(2)}]
  lappend fit_errors [expr {$lead - ($fit_base + $fit_step * $x)}]
  lappend planned_errors [expr {$lead - $planned}]
  puts [format "%-50s %-8s %9d %8.3f %8.3f" $name $clock $count $lead $planned]
}

proc rms {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value * $value}]
  }
  return [expr {sqrt($sum / [llength $values])}]
}
proc largest {values} {
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

puts [format "gates: %d, fitted lead %.3f + %.3f x log2(registers) ns, rms error %.3f ns, largest %.3f ns" \
  $n $fit_base $fit_step [rms $fit_errors] [largest $fit_errors]]
puts [format "planned: %.3f + %.3f x log2(registers) ns, rms error %.3f ns, largest %.3f ns" \
  $base $step [rms $planned_errors] [largest $planned_errors]]
puts [format "FIGURE clock_gate_lead_base_ns %.3f" $fit_base]
puts [format "FIGURE clock_gate_lead_step_ns %.3f" $fit_step]
puts [format "FIGURE clock_gate_lead_planned_rms_ns %.3f" [rms $planned_errors]]
