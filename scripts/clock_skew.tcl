# ==================================================================
# clock_skew.tcl    spread of clock arrival within one clock
# ==================================================================

source scripts/timing_load.tcl

set clock  $::env(CHECK_CLOCK)
set limit  $::env(CHECK_SKEW_LIMIT)
set label  "$clock at $::env(CHECK_CORNER)"

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Clock gates pass the clock on and are no sinks, and the macros are
# counted apart
set register_pins {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set passes 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set passes 1
    }
  }
  if {!$passes} {
    lappend register_pins $pin
  }
}
if {![llength $register_pins]} {
  error "no register of $clock found"
}

# Macros are the blocks of the LEF
set macro_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
          lappend macro_pins $pin
        }
      }
    }
  }
}

# ------------------------------------------------------------------
# Arrival
# ------------------------------------------------------------------

# Late arrival of the rising edge, from the clock source
proc arrival_range {pins} {
  set low  1e30
  set high -1e30
  set low_pin  ""
  set high_pin ""
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no arrival at [get_full_name $pin]"
    }
    if {$time < $low} {
      set low $time
      set low_pin [get_full_name $pin]
    }
    if {$time > $high} {
      set high $time
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high $low_pin $high_pin]
}

lassign [arrival_range $register_pins] low high low_pin high_pin
set spread [expr {$high - $low}]
puts [format "registers  %d pins, arrival %.3f ns at %s to %.3f ns at %s" \
  [llength $register_pins] $low $low_pin $high $high_pin]
if {[llength $macro_pins]} {
  lassign [arrival_range $macro_pins] macro_low macro_high
  set with_registers [expr {max($high, $macro_high) - min($low, $macro_low)}]
  puts [format "macros     %d pins, arrival %.3f to %.3f ns, spread %.3f ns, %.3f ns with the registers" \
    [llength $macro_pins] $macro_low $macro_high [expr {$macro_high - $macro_low}] $with_registers]
  puts [format "FIGURE clock_skew_with_macros_ns %.3f %s %s" $with_registers $clock $::env(CHECK_CORNER)]
}
puts [format "%s  skew of %s: %.3f ns over %d registers, %.2f ns allowed" \
  [expr {$spread <= $limit ? "PASS" : "FAIL"}] $label $spread [llength $register_pins] $limit]
puts [format "FIGURE clock_skew_ns %.3f %s %s" $spread $clock $::env(CHECK_CORNER)]
if {$spread > $limit} {
  exit 1
}
