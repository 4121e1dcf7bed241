# ==================================================================
# endpoint_slacks.tcl    setup slack of every endpoint, to a file
# ==================================================================

source scripts/timing_load.tcl

set out [open $::env(CHECK_OUT) w]
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $out [format "%s %.4f" [get_full_name $pin] $slack]
    incr count
  }
}
close $out
if {!$count} {
  error "no timed endpoint"
}
puts "endpoints: $count with a setup slack written to $::env(CHECK_OUT)"
