# ==================================================================
# stage_paths.tcl    worst setup path of every endpoint, to a file
# ==================================================================

source scripts/timing_load.tcl

set out_name $::env(CHECK_OUT)
set started [clock milliseconds]

# ------------------------------------------------------------------
# Clock and cell lookups
# ------------------------------------------------------------------

# A register's launching clock pin is the one with an arc to the start
# pin, which also picks the right port of a two-port macro
proc launch_pin {start} {
  if {[info exists ::launch_pins($start)]} {
    return $::launch_pins($start)
  }
  set found ""
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    if {![catch {get_timing_edges -from $pin -to $start} arcs] && [llength $arcs]} {
      set found $pin
      break
    }
  }
  set ::launch_pins($start) $found
  return $found
}

# The launching edge of a path, from its tag, and the time of that edge
proc launch_edge {path_end} {
  set tag [[$path_end path] tag]
  if {![regexp {max (\S+) ([v^]) } $tag -> name edge]} {
    error "no launching clock in the tag of the path to [get_full_name [$path_end pin]]"
  }
  set clock [get_clocks $name]
  return [expr {[lindex [$clock waveform] [expr {$edge eq "v"}]] * 1e9}]
}

# The clock arrival at a register that launched at the edge and is no
# later than its output. A path delay that ignores clock latency can
# have none, because the router then times it from zero.
proc launch_arrival {clock_pin edge start_arrival} {
  set vertex [lindex [$clock_pin vertices] 0]
  set launch ""
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$arrival >= $edge - 1e-6 && $arrival <= $start_arrival + 1e-6 && ($launch eq "" || $arrival > $launch)} {
      set launch $arrival
    }
  }
  return $launch
}

proc master {instance} {
  if {![info exists ::masters($instance)]} {
    set ::masters($instance) [get_property $instance ref_name]
  }
  return $::masters($instance)
}

# OpenROAD's path end has no CRPR method, so there it is read from the
# path report, which prints it on the required side of every check
if {[info commands ::sta::PathEnd_check_crpr] ne ""} {
  proc end_crpr {path_end} {
    return [expr {[$path_end check_crpr] * 1e9}]
  }
} else {
  sta::set_report_path_format full
  sta::set_report_path_digits 6
  proc end_crpr {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set report [sta::redirect_string_end]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $report -> crpr]} {
      return $crpr
    }
    if {[regexp -line {clock reconvergence pessimism} $report]} {
      error "unread CRPR line in the path to [get_full_name [$path_end pin]]"
    }
    return 0.0
  }
}

# ------------------------------------------------------------------
# Worst path per endpoint
# ------------------------------------------------------------------

# Endpoint slacks come first, because OpenROAD's path ends do not
# survive a later slack query
set endpoint_slacks [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    dict set endpoint_slacks [get_full_name $pin] $slack
  }
}
if {![dict size $endpoint_slacks]} {
  error "no timed endpoint"
}

# An endpoint can be in several path groups, so each group's worst path
# to it is found and the lowest slack kept
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
  if {[$path_end is_unconstrained]} {
    continue
  }
  set name [get_full_name [$path_end pin]]
  set slack [$path_end slack]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack $path_end]
  }
}

# Every endpoint with a setup slack must have its path
dict for {name slack} $endpoint_slacks {
  if {![dict exists $worst $name]} {
    error "endpoint $name has a setup slack of $slack ns but no path"
  }
  set path_slack [expr {[lindex [dict get $worst $name] 0] * 1e9}]
  if {abs($path_slack - $slack) > 1e-3} {
    error "endpoint $name has a setup slack of $slack ns, its worst path $path_slack ns"
  }
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set out [open $out_name.partial w]
puts $out "# Worst setup path of every endpoint, mode $::env(CHECK_MODE), $::env(CHECK_CORNER) corner,"
puts $out "# [expr {$estimated ? [file tail $layout] : [file tail $parasitics]}] with $::env(CHECK_CLOCKS) clocks."
puts $out "# Generated by scripts/stage_paths.tcl; do not edit."

set written 0
set kinds [dict create]
dict for {name entry} $worst {
  set path_end [lindex $entry 1]
  set role [string map {" " _} [$path_end check_role]]
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  set required [expr {[$path_end data_required_time] * 1e9}]
  set check [expr {[$path_end margin] * 1e9}]
  set points [get_property $path_end points]

  # Launch: the clock pin of a register, the input delay of a port
  set start [get_property [lindex $points 0] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  if {[$start is_top_level_port]} {
    set kind port
    set launch $start_arrival
  } else {
    set clock_pin [launch_pin $start]
    if {$clock_pin eq ""} {
      error "no clock pin of [get_full_name [$start instance]] launches [get_full_name $start]"
    }
    set edge [launch_edge $path_end]
    set launch [launch_arrival $clock_pin $edge $start_arrival]
    set kind clock
    if {$launch eq ""} {
      set kind zero
      set launch 0.0
    }
  }
  dict incr kinds $kind

  # Capture: the clock pin of the endpoint, if the check has one
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} {
    set capture_pin -
    set capture_arrival -
  } else {
    set capture_pin [get_full_name [$capture_path pin]]
    set capture_arrival [format %.6f [expr {[$capture_path arrival] * 1e9}]]
  }

  puts $out [format "end %s %s %.6f %.6f %.6f %.6f" $name $role [expr {[lindex $entry 0] * 1e9}] \
    $arrival $required $check]
  puts $out [format "start %s %s %.6f %.6f" [get_full_name $start] $kind $launch \
    [expr {[$path_end source_clk_latency] * 1e9}]]
  puts $out [format "capture %s %s %.6f %.6f" $capture_pin $capture_arrival \
    [expr {[$path_end target_clk_delay] * 1e9}] [end_crpr $path_end]]

  set previous $launch
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      set instance -
      set cell -
    } else {
      set instance [$pin instance]
      set cell [master $instance]
      set instance [get_full_name $instance]
    }
    puts $out [format "point %s %s %s %.6f" [get_full_name $pin] $instance $cell [expr {$time - $previous}]]
    set previous $time
  }
  incr written
}

# Every leaf cell with its master, so that resized cells are seen
set cells 0
foreach instance [get_cells *] {
  puts $out "cell [get_full_name $instance] [get_property $instance ref_name]"
  incr cells
}
puts $out "endpoints $written"
close $out
file rename -force $out_name.partial $out_name

puts "paths: $written endpoints (launched at [join [lmap {kind count} [lsort -stride 2 $kinds] {list $kind $count}] {, }]), $cells cells, written to $out_name\
  in [expr {([clock milliseconds] - $started) / 1000.0}] s"
