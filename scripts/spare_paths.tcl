# ==================================================================
# spare_paths.tcl    timing through the spares that an ECO used
# ==================================================================

source scripts/timing_load.tcl

set label  "$::env(CHECK_CORNER) corner, mode $::env(CHECK_MODE)"
set check  [expr {$::env(CHECK_CORNER) eq "fast" ? "hold" : "setup"}]
set delay  [expr {$check eq "hold" ? "min" : "max"}]
set spares {}
set list_file [open $::env(CHECK_SPARES)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend spares $line
  }
}
close $list_file
if {![llength $spares]} {
  error "$::env(CHECK_SPARES) lists no spare"
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# The worst path through each output of a used spare, with the part of
# its delay from the first used spare's input on, and the slowest
# transition at the output net's loads
set out [open $::env(CHECK_OUT) w]
puts $out "# $check through the used spares, $label"
puts $out [format "# %-32s %8s %8s %8s %8s  %s" output slack arrival spares slew path]
set failed 0
foreach name $spares {
  set cell [get_cells $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts "FAIL  no $check path through [get_full_name $pin]"
      incr failed
      continue
    }
    set end   [lindex $ends 0]
    set slack [get_property $end slack]
    set start ""
    set first ""
    set last  0.0
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      if {$start eq ""} {
        set start [get_full_name $point_pin]
      }
      set owner [get_full_name [get_cells -of_objects $point_pin -quiet]]
      if {$first eq "" && [lsearch -exact $spares $owner] >= 0} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
    }
    set spare_delay [expr {$first eq "" ? 0.0 : $last - $first}]
    set slew 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      foreach transition {rise fall} {
        set value [get_property $load slew_${delay}_$transition]
        if {$value > $slew} {
          set slew $value
        }
      }
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $out [format "  %-32s %8.3f %8.3f %8.3f %8.3f  %s > %s" [get_full_name $pin] $slack $last \
      $spare_delay $slew $start $endpoint]
    puts [format "path  %-32s %s %8.3f ns, new part %.3f ns, far-end slew %.3f ns, %s > %s" \
      [get_full_name $pin] $check $slack $spare_delay $slew $start $endpoint]
    if {$slack < 0} {
      incr failed
    }
  }
}
close $out
if {$failed} {
  puts "FAIL  spare paths at $label: $failed outputs with a negative $check slack or no path"
  exit 1
} else {
  puts "PASS  spare paths at $label: every output of [llength $spares] used spares meets $check"
}
