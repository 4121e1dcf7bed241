# ==================================================================
# clock_slew.tcl    slew at every pin of the clock trees
# ==================================================================

source scripts/timing_load.tcl

set limit $::env(CHECK_SLEW_LIMIT)
set label "$::env(CHECK_CORNER) $::env(CHECK_MODE)"

# ------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------

# Every pin that carries a clock: ports, buffer and gate pins on both
# sides, and the clock pins of registers, latches and macros
set tree_pins {}
foreach port [get_ports -quiet *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -quiet *]] {
  if {[sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
if {[llength $tree_pins] == 0} {
  error "no clock pins found at $label"
}

# ------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------

set over {}
set worst 0.0
set worst_pin ""
set unread 0
foreach pin $tree_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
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
  puts [format "over   %.3f ns  %s" {*}$item]
}
puts [format "%s  clock slew at %s: worst %.3f ns at %s, %d of %d pins over %.2f ns, %d unread" \
  [expr {[llength $over] || $unread ? "FAIL" : "PASS"}] $label $worst $worst_pin \
  [llength $over] [llength $tree_pins] $limit $unread]
puts [format "FIGURE clock_slew_ns %.3f %s %s" $worst $::env(CHECK_CORNER) $::env(CHECK_MODE)]
if {[llength $over] || $unread} {
  exit 1
}
