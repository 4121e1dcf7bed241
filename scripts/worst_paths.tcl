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

# Each report is a check (setup or hold) and a path group, or "all" for
# the worst endpoints of every group together
foreach report $::env(CHECK_REPORTS) {
  lassign [split $report :] check group
  set delay [dict get {setup max hold min} $check]
  set title [expr {$group eq "all" ? "$check, every path group" : "$check, path group $group"}]

  if {$group eq "all"} {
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
  if {$found != $count} {
    close $out
    file delete $::env(CHECK_OUT).partial
    error "$title at $label: $found paths reported, $count expected"
  }
  puts $out "# $count worst $title, $label"
  puts $out ""
  puts $out [string trim $text]
  puts $out ""
  puts "paths: $count worst $title at $label"
}

close $out
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
