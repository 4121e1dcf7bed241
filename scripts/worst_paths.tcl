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

# Each report is a check (setup or hold) and a path group, "all" for the
# worst endpoints of every group together, or FROM>TO for the worst path
# between two sets of cells or pins
foreach report $::env(CHECK_REPORTS) {
  lassign [split $report :] check group
  set delay [dict get {setup max hold min} $check]
  set wanted $count
  if {$group eq "all"} {
    set title "$check, every path group"
  } elseif {[string first > $group] >= 0} {
    set title "$check, worst path from [string map {> " to "} $group]"
  } else {
    set title "$check, path group $group"
  }

  if {[string first > $group] >= 0} {
    lassign [split $group >] from to
    set wanted 1
    with_output_to_variable text [list report_checks -path_delay $delay -from [path_objects $from] \
      -to [path_objects $to] -format full -digits 3]
  } elseif {$group eq "all"} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack]
    set text ""
    foreach path [lrange $paths 0 $count-1] {
      with_output_to_variable part \
        [list report_checks -path_delay $delay -to [$path pin] -format full -digits 3]
      append text $part
    }
  } else {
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
