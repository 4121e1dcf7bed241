# ==================================================================
# clock_plan.tcl    planned clock arrival before the tree
# ==================================================================

# After the tree, port budgets count from each clock's mean arrival at
# its registers, and the tree clocks each gate ahead of its registers,
# by more the more registers it drives. Before the tree, each clock gets
# its planned mean arrival as ideal latency, each gate's clock pin that
# less its planned lead, and the gate's output the mean again, so that
# the registers behind it stay on time. A reset port's hold checks start
# early by its lead. A stage that builds or reads a propagated tree drops
# all of it.
proc plan_clock_arrival {} {
  foreach {clock latency} $::clock_plan_latency {
    set_clock_latency $latency [get_clocks $clock]
  }

  lassign $::clock_gate_lead base step
  set leads {}
  foreach pattern $::clock_gate_cells {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == $::clock_gate_in"]
      set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == $::clock_gate_out"]
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} {
        error "clock gate [get_full_name $cell] is reached by [llength $clocks] clocks"
      }
      set latency [dict get $::clock_plan_latency [get_name [lindex $clocks 0]]]
      set registers [llength [get_pins -quiet -of_objects [get_nets -of_objects $gated_pin] \
        -filter "direction == input"]]
      set lead [expr {$base + $step * log(max(1, $registers)) / log(2)}]
      set_clock_latency [format %.3f [expr {$latency - $lead}]] $clock_pin
      set_clock_latency $latency $gated_pin
      lappend leads $lead
    }
  }
  # The budget's minimum input delay is 0 ns
  foreach {port clock lead} $::reset_hold_lead {
    set_input_delay -clock $clock -min [expr {-$lead}] [get_ports $port]
  }

  if {![llength $leads]} {
    error "no clock gate matches $::clock_gate_cells"
  }
  puts [format "report: clocks timed at their planned mean arrival {%s}, %d clock gates with a lead of %.2f to %.2f ns" \
    $::clock_plan_latency [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
