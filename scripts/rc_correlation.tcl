# ==================================================================
# rc_correlation.tcl    per-layer RC estimate against extraction
# ==================================================================

# Run twice: on the extracted layout it writes the worst paths with
# their delays, and on the estimate it times each again through the
# same pins, judges the difference and writes every path's.
source scripts/timing_load.tcl

set paths_name $::env(CHECK_PATHS_FILE)

# The delay that the layout gives a path: the arrival at its endpoint
# from the launching clock edge, or for an input from the pin that the
# port drives. The port's external delay and driving cell are no part of
# the layout, and the two timers book that cell's delay on either side
# of the port (78 ps at the slow corner into a buf_12), while the port
# net runs a few um to the buffer against the pin. The router's timer
# gives no clock edge times, so the estimate takes the extracted delay
# and adds the change in arrival.
proc port_delay {path_end} {
  set first [lindex [get_property $path_end points] 1]
  return [expr {[$path_end data_arrival_time] * 1e9 - [get_property $first arrival]}]
}

proc clock_delay {path_end} {
  set path [$path_end path]
  if {![regexp { (\S+) ([v^]) clk_src } [[$path start_path] tag] -> source edge]} {
    error "no launching clock for the path to [get_full_name [$path pin]]"
  }
  set launch [[sta::find_clock $source] time [expr {$edge eq "^" ? "rise" : "fall"}]]
  return [expr {([$path_end data_arrival_time] - $launch) * 1e9}]
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "pin $name of the extracted paths is not in this layout"
  }
  return $pin
}

# ------------------------------------------------------------------
# Worst paths on the extracted layout
# ------------------------------------------------------------------

if {$::env(CHECK_STEP) eq "extracted"} {
  set clock $::env(CHECK_CLOCK)
  set count $::env(CHECK_PATHS)
  set out [open $paths_name.partial w]
  set written 0

  # The worst paths of the clock's group, or those from the named ports
  if {[info exists ::env(CHECK_FROM)] && $::env(CHECK_FROM) ne ""} {
    set scope [list -from [get_ports $::env(CHECK_FROM)]]
  } else {
    set scope [list -path_group $clock]
  }
  foreach path_end [find_timing_paths -path_delay max {*}$scope \
                      -group_path_count $count -endpoint_path_count 1] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set first [lsearch -exact $pins $start]
    if {$first < 0} {
      error "start pin of the path to [get_full_name [$path pin]] is not on its path"
    }
    set through [lmap pin [lrange $pins [expr {$first + 1}] end-1] {get_full_name $pin}]
    set from_port [$start is_top_level_port]
    set delay [expr {$from_port ? [port_delay $path_end] : [clock_delay $path_end]}]
    puts $out [list [format %.5f $delay] [format %.5f [expr {[$path_end data_arrival_time] * 1e9}]] \
      $from_port [$path edge] [get_full_name $start] $through [get_full_name [$path pin]]]
    incr written
  }
  close $out
  if {$written < $count} {
    error "only $written $clock paths found, $count asked for"
  }
  file rename -force $paths_name.partial $paths_name
  puts "paths: $written worst $clock paths written to $paths_name"
  exit 0
}

# ------------------------------------------------------------------
# The same paths with the per-layer estimate
# ------------------------------------------------------------------

set tolerance $::env(CHECK_TOLERANCE)
set paths_file [open $paths_name]
set differences {}
set lost 0
foreach line [split [read $paths_file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line extracted arrival from_port end_edge start through end
  set arguments [list -path_delay max -from [find_pin $start] \
    [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}] [find_pin $end]]
  foreach name $through {
    lappend arguments -through [find_pin $name]
  }
  set found [find_timing_paths {*}$arguments]
  if {![llength $found]} {
    incr lost
    puts "lost    $start to $end"
    continue
  }
  set path_end [lindex $found 0]
  if {$from_port} {
    set estimated [port_delay $path_end]
  } else {
    set estimated [expr {$extracted + [$path_end data_arrival_time] * 1e9 - $arrival}]
  }
  lappend differences [list [expr {100.0 * ($estimated - $extracted) / $extracted}] \
    $estimated $extracted $start $end]
}
close $paths_file
if {![llength $differences]} {
  error "no path of $paths_name could be timed"
}

# ------------------------------------------------------------------
# Distribution
# ------------------------------------------------------------------

set ranked [lsort -real -decreasing -index 0 [lmap item $differences {
  list [expr {abs([lindex $item 0])}] {*}$item
}]]
set beyond 0
foreach item $ranked {
  lassign $item magnitude percent estimated extracted start end
  if {$magnitude > $tolerance} {
    incr beyond
    if {$beyond <= 20} {
      puts [format "beyond  %+.2f %%  estimated %.3f ns, extracted %.3f ns  %s to %s" \
        $percent $estimated $extracted $start $end]
    }
  }
}
set table [open $::env(CHECK_OUT) w]
puts $table "# difference (%), estimated (ns), extracted (ns), start, end"
foreach item $ranked {
  puts $table [format "%+.2f %.4f %.4f %s %s" {*}[lrange $item 1 end]]
}
close $table

set magnitudes [lsort -real [lmap item $ranked {lindex $item 0}]]
set worst [lindex $ranked 0 1]
set p99 [lindex $magnitudes [expr {int(0.99 * [llength $magnitudes])}]]
set mean [expr {[tcl::mathop::+ {*}[lmap item $differences {lindex $item 0}]] / [llength $differences]}]

set ok [expr {$beyond == 0 && $lost == 0}]
puts [format "%s  %d paths at %s: worst %+.2f %%, 99th percentile %.2f %%, mean %+.2f %%, %d beyond %.1f %%, %d not found again" \
  [expr {$ok ? "PASS" : "FAIL"}] [llength $differences] $::env(CHECK_CORNER) $worst $p99 $mean \
  $beyond $tolerance $lost]
puts [format "FIGURE rc_delay_worst_pct %.2f" $worst]
puts [format "FIGURE rc_delay_p99_pct %.2f" $p99]
puts [format "FIGURE rc_delay_mean_pct %.2f" $mean]
puts "FIGURE rc_delay_beyond_paths $beyond"
if {!$ok} {
  exit 1
}
