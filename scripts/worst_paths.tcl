# ==================================================================
# worst_paths.tcl    worst timing paths of one corner and mode
# ==================================================================

source scripts/timing_load.tcl

set label "$::env(CHECK_CORNER) corner, mode $::env(CHECK_MODE)"
set count $::env(CHECK_PATH_COUNT)
set out [open $::env(CHECK_OUT).partial w]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Cells of a name pattern, or else pins
proc path_objects {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells]} {
    return $cells
  }
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no cell or pin matches $pattern"
  }
  return $pins
}

# The ports of the given direction that a comma list of patterns names
proc port_objects {patterns direction} {
  set ports {}
  foreach pattern [split $patterns ,] {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach port $matched {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} {
    error "no $direction port among $patterns"
  }
  return $ports
}

# One side of FROM>TO: option, objects and the words of the title
proc path_side {side option direction anything} {
  if {$side eq ""} {
    return [list {} $anything]
  }
  if {[string match ports:* $side]} {
    set patterns [string range $side 6 end]
    return [list [list $option [port_objects $patterns $direction]] \
      "ports [join [split $patterns ,] {, }]"]
  }
  return [list [list $option [path_objects $side]] $side]
}

# Each report is a check (setup or hold) and a path group, "all" for the
# worst endpoints of every group together, or FROM>TO for the worst path
# between two sets of cells or pins. A side of FROM>TO may instead be
# ports:PATTERN,PATTERN (the inputs on the left, the outputs on the
# right), or be left empty for any startpoint or endpoint.
foreach report $::env(CHECK_REPORTS) {
  if {![regexp {^([a-z]+):(.+)$} $report -> check group]} {
    error "report $report is not CHECK:GROUP"
  }
  set delay [dict get {setup max hold min} $check]
  set wanted $count

  # A FROM>TO set may span both clocks' path groups, and report_checks
  # gives the worst path of each, so the one worst path is found first
  # and reported from the same set to its endpoint.
  if {[string first > $group] >= 0} {
    lassign [split $group >] from to
    lassign [path_side $from -from input "any startpoint"] from_option from_words
    lassign [path_side $to -to output "any endpoint"] to_option to_words
    set title "$check, worst path from $from_words to $to_words"
    set wanted 1
    set paths [find_timing_paths -path_delay $delay {*}$from_option {*}$to_option -sort_by_slack]
    set text ""
    if {[llength $paths]} {
      with_output_to_variable text [list report_checks -path_delay $delay {*}$from_option \
        -to [[lindex $paths 0] pin] -format full -digits 3]
    }
  } elseif {$group eq "all"} {
    set title "$check, every path group"
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
    set text ""
    foreach path [lrange $paths 0 $count-1] {
      with_output_to_variable part \
        [list report_checks -path_delay $delay -to [$path pin] -format full -digits 3]
      append text $part
    }
  } else {
    set title "$check, path group $group"
    with_output_to_variable text \
      [list report_checks -path_delay $delay -path_group $group -group_path_count $count -format full -digits 3]
  }

  set found [regexp -all -line {^Startpoint: } $text]
  if {$found != $wanted} {
    close $out
    file delete $::env(CHECK_OUT).partial
    error "$title at $label: $found paths reported, $wanted expected"
  }
  set heading [expr {$wanted == 1 ? $title : "$wanted worst $title"}]
  puts $out "# $heading, $label"
  puts $out ""
  puts $out [string trim $text]
  puts $out ""
  puts "paths: $heading at $label"
}

close $out
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
