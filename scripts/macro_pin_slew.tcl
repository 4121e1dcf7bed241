# ==================================================================
# macro_pin_slew.tcl    slew at every macro address and mask pin
# ==================================================================

# ------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------

# The technology set-up derives the limit from the driver against the pin
set limit_file $::env(CHECK_PIN_SLEW_FILE)
if {![file isfile $limit_file]} {
  error "$limit_file is missing"
}
set stream [open $limit_file]
set limit_text [read $stream]
close $stream
if {![regexp {pin limit ([0-9]*\.?[0-9]+) ns} $limit_text -> limit]} {
  error "$limit_file gives no pin limit"
}

# ------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------

source scripts/timing_load.tcl
source flow/settings.tcl

set label "$::env(CHECK_CORNER) $::env(CHECK_MODE)"
set expected $::env(CHECK_PIN_COUNT)

set macros [get_cells -quiet -filter "ref_name == $sram_cell" *]
set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {^(addr0|wmask0)\[[0-9]+\]$} [get_property $pin lib_pin_name]]} {
      lappend macro_pins $pin
    }
  }
}

# ------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------

set over {}
set worst 0.0
set worst_pin ""
set unread 0
foreach pin $macro_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    puts "unread slew at [get_full_name $pin]"
    incr unread
    continue
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}

foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "over   %s  %.3f ns" [lindex $item 1] [lindex $item 0]]
}
set count [llength $macro_pins]
set failed [expr {[llength $over] || $unread || $count != $expected}]
puts [format "%s  macro pin slew at %s: worst %.3f ns at %s, %d of %d pins over %.2f ns, %d unread, %d macros" \
  [expr {$failed ? "FAIL" : "PASS"}] $label $worst $worst_pin [llength $over] $count $limit $unread \
  [llength $macros]]
if {$count != $expected} {
  puts "FAIL  macro pin count at $label: $count address and mask pins found, $expected expected"
}
puts [format "FIGURE macro_pin_slew_ns %.3f %s %s" $worst $::env(CHECK_CORNER) $::env(CHECK_MODE)]
puts [format "FIGURE macro_pins_over %d %s %s" [llength $over] $::env(CHECK_CORNER) $::env(CHECK_MODE)]
if {$failed} {
  exit 1
}
