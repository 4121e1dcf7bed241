# ==================================================================
# rc_correlation.tcl    per-layer RC estimate against extraction
# ==================================================================

# Run twice: on the extracted layout it writes the worst paths with
# their delays, and on the estimate it times each again through the
# same pins, judges the difference and writes every path's. With
# CHECK_PORTS it takes instead the worst setup path from each named
# input and to each named output, and measures them without a verdict.
source scripts/timing_load.tcl

set paths_name $::env(CHECK_PATHS_FILE)
set named_ports [expr {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS) ne ""}]
set corner_mode "$::env(CHECK_CORNER), mode $::env(CHECK_MODE)"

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

# Clock arrival at the register that launches a path, 0 for a port; the
# difference between the two timers is the path's clock part
proc launch_clock {name} {
  set pin [find_pin $name]
  if {[llength [get_ports -quiet $name]] == 1} {
    return 0.0
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate direction] eq "input" && [sta::is_clock $candidate]} {
      return [get_property $candidate arrival_max_rise]
    }
  }
  error "the cell of $name has no clock pin"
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

# Delay, arrival, whether it starts at a port, end edge, start, the pins
# between and the end of one path
proc path_record {path_end} {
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
  return [list [format %.5f $delay] [format %.5f [expr {[$path_end data_arrival_time] * 1e9}]] \
    $from_port [$path edge] [get_full_name $start] $through [get_full_name [$path pin]]]
}

# Wire capacitance in pF, the larger where report_net gives a range
proc wire_capacitance {net_name} {
  with_output_to_variable text [list report_net -digits 6 $net_name]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no wire capacitance of net $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# The net of a path with the most wire capacitance. A port's own net is
# reached through the buffer pin beside it.
proc largest_net {pin_names} {
  set largest ""
  set most -1.0
  set seen [dict create]
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set capacitance [wire_capacitance $net]
    if {$capacitance > $most} {
      set largest $net
      set most $capacitance
    }
  }
  if {$largest eq ""} {
    error "no net found between [lindex $pin_names 0] and [lindex $pin_names end]"
  }
  return [list $largest $most]
}

# ------------------------------------------------------------------
# Worst paths on the extracted layout
# ------------------------------------------------------------------

if {$::env(CHECK_STEP) eq "extracted"} {
  set out [open $paths_name.partial w]
  set written 0

  # The worst setup path of each named port, any group and endpoint
  if {$named_ports} {
    set ports {}
    foreach pattern $::env(CHECK_PORTS) {
      set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
      if {![llength $matched]} {
        error "no port matches $pattern"
      }
      foreach name $matched {
        if {$name ni $ports} {
          lappend ports $name
        }
      }
    }
    foreach name $ports {
      set port [get_ports $name]
      switch -- [get_property $port direction] {
        input {
          set side -from
        }
        output {
          set side -to
        }
        default {
          error "port $name is neither an input nor an output"
        }
      }
      set found [find_timing_paths -path_delay max $side $port -sort_by_slack]
      if {![llength $found]} {
        error "no setup path [string range $side 1 end] port $name at $corner_mode"
      }
      set record [path_record [lindex $found 0]]
      lassign [largest_net [concat [lindex $record 4] [lindex $record 5] [lindex $record 6]]] net capacitance
      puts $out [concat $record [list $name $net [format %.6f $capacitance]]]
      incr written
    }
    close $out
    file rename -force $paths_name.partial $paths_name
    puts "paths: $written port paths at $corner_mode written to $paths_name"
    exit 0
  }

  # The worst paths of the clock's group, one an endpoint
  set clock $::env(CHECK_CLOCK)
  set count $::env(CHECK_PATHS)
  # The launching clocks are read once the paths are written down, since
  # a pin's arrival query drops the path ends that the search returned
  set records [lmap path_end [find_timing_paths -path_delay max -path_group $clock \
                                -group_path_count $count -endpoint_path_count 1] {path_record $path_end}]
  foreach record $records {
    puts $out [concat $record [format %.5f [launch_clock [lindex $record 4]]]]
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

# Every line is read before any is timed, so that a file cut short fails
# as a whole
set fields [expr {$named_ports ? 10 : 8}]
set records {}
set paths_file [open $paths_name]
set number 0
foreach line [split [read $paths_file] \n] {
  incr number
  if {$line eq ""} {
    continue
  }
  if {[catch {llength $line} count] || $count != $fields} {
    error "$paths_name:$number: not a path of $fields fields"
  }
  lassign $line extracted arrival from_port end_edge
  if {![string is double -strict $extracted] || $extracted <= 0 || ![string is double -strict $arrival]
      || $from_port ni {0 1} || $end_edge ni {^ v}
      || ![string is double -strict [lindex $line end]]} {
    error "$paths_name:$number: unread path"
  }
  lappend records $line
}
close $paths_file
if {![llength $records]} {
  error "$paths_name holds no path"
}

set differences {}
set lost 0
foreach record $records {
  lassign $record extracted arrival from_port end_edge start through end port net net_extracted
  if {!$named_ports} {
    set extracted_clock $port
  }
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
  set item [list [expr {100.0 * ($estimated - $extracted) / $extracted}] $estimated $extracted $start $end]
  if {!$named_ports} {
    lappend item [expr {[launch_clock $start] - $extracted_clock}]
  }
  if {$named_ports} {
    if {[llength [get_nets -quiet $net]] != 1} {
      error "net $net of the path $start to $end is not in this layout"
    }
    lappend item $net [wire_capacitance $net] $net_extracted
  }
  lappend differences $item
}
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
set rank 0
foreach item $ranked {
  lassign $item magnitude percent estimated extracted start end clock_part
  if {$magnitude > $tolerance} {
    incr beyond
    if {$beyond <= 20} {
      puts [format "beyond  %+.2f %%  estimated %.3f ns, extracted %.3f ns  %s to %s" \
        $percent $estimated $extracted $start $end]
    }
  }

  # Clock and data parts of the 20 worst and of every path beyond
  incr rank
  if {!$named_ports && ($rank <= 20 || $magnitude > $tolerance)} {
    puts [format "split   %+.2f %%  clock %+.3f ns, data %+.3f ns  %s to %s" \
      $percent $clock_part [expr {$estimated - $extracted - $clock_part}] $start $end]
  }
}
set worst [lindex $ranked 0 1]
set mean [expr {[tcl::mathop::+ {*}[lmap item $differences {lindex $item 0}]] / [llength $differences]}]

# ------------------------------------------------------------------
# Port paths, in the order named
# ------------------------------------------------------------------

# The length is the router's report of each net's global route, which
# adds a gcell to every wire that the estimate does not count
if {$named_ports} {
  set lengths_name [file rootname $::env(CHECK_OUT)]_lengths.txt
  set nets [lsort -unique [lmap item $differences {lindex $item 5}]]
  report_wire_length -net $nets -global_route -verbose -file $lengths_name
  set lengths [dict create]
  set lengths_file [open $lengths_name]
  foreach line [split [read $lengths_file] \n] {
    if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
      dict set lengths $name $length
    }
  }
  close $lengths_file

  set rows [list [list start end "estimated (ps)" "extracted (ps)" "difference (%)" "largest net" \
    "length (um)" "estimated (fF)" "extracted (fF)"]]
  foreach item $differences {
    lassign $item percent estimated extracted start end net net_estimated net_extracted
    if {![dict exists $lengths $net]} {
      error "no global route length of net $net in $lengths_name"
    }
    lappend rows [list $start $end [format %.1f [expr {$estimated * 1e3}]] \
      [format %.1f [expr {$extracted * 1e3}]] [format %+.2f $percent] $net \
      [format %.1f [dict get $lengths $net]] [format %.2f [expr {$net_estimated * 1e3}]] \
      [format %.2f [expr {$net_extracted * 1e3}]]]
  }
  set widths [lrepeat [llength [lindex $rows 0]] 0]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set table [open $::env(CHECK_OUT) w]
  puts $table "# Worst setup path of each port at $corner_mode: its delay on the estimate and on"
  puts $table "# extraction, and the path's net of most extracted wire capacitance, with its global"
  puts $table "# route length and its wire capacitance on the estimate and on extraction"
  puts $table ""
  foreach row $rows {
    set cells [lmap width $widths cell $row {format %-*s $width $cell}]
    puts $table [string trimright [join $cells "  "]]
  }
  close $table

  set status [expr {$lost ? "FAIL" : "paths"}]
  puts [format "%s  %d port paths at %s: worst %+.2f %% (%s to %s), mean %+.2f %%, %d beyond %.1f %%, %d not found again" \
    $status [llength $differences] $corner_mode $worst [lindex $ranked 0 4] [lindex $ranked 0 5] $mean \
    $beyond $tolerance $lost]
  puts [format "FIGURE rc_port_worst_pct %.2f" $worst]
  puts "FIGURE rc_port_beyond_paths $beyond"
  exit [expr {$lost ? 1 : 0}]
}

# ------------------------------------------------------------------
# Verdict on the worst paths
# ------------------------------------------------------------------

set table [open $::env(CHECK_OUT) w]
puts $table "# difference (%), estimated (ns), extracted (ns), start, end"
foreach item $ranked {
  puts $table [format "%+.2f %.4f %.4f %s %s" {*}[lrange $item 1 5]]
}
close $table

set magnitudes [lsort -real [lmap item $ranked {lindex $item 0}]]
set p99 [lindex $magnitudes [expr {int(0.99 * [llength $magnitudes])}]]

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
