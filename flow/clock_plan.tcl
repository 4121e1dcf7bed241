# ==================================================================
# clock_plan.tcl    planned clock-gate lead before the tree
# ==================================================================

# Until the tree is built every clock pin is timed at the clock's edge,
# yet the tree clocks each gate ahead of its registers, by more the more
# registers it drives, and the gate's enable check loses that lead. Each
# gate's clock pin gets the planned lead as a negative ideal latency. A
# stage that builds or reads a propagated tree drops it.
proc plan_clock_gate_lead {} {
  lassign $::clock_gate_lead base step
  set leads {}
  foreach pattern $::clock_gate_cells {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == $::clock_gate_in"]
      set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == $::clock_gate_out"]
      set registers [llength [get_pins -quiet -of_objects [get_nets -of_objects $gated_pin] \
        -filter "direction == input"]]
      set lead [expr {$base + $step * log(max(1, $registers)) / log(2)}]
      set_clock_latency [format %.3f [expr {-$lead}]] $clock_pin
      lappend leads $lead
    }
  }
  if {![llength $leads]} {
    error "no clock gate matches $::clock_gate_cells"
  }
  puts [format "report: %d clock gates timed with a planned lead of %.2f to %.2f ns" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
