# ==================================================================
# net_estimate.tcl    RC check's global-route estimate to a SPEF
# ==================================================================

# The estimate is the one that timing_load.tcl makes with
# CHECK_PARASITICS global_routing, written out net by net.

if {![info exists ::env(ESTIMATE_SPEF)] || $::env(ESTIMATE_SPEF) eq ""} {
  error "ESTIMATE_SPEF is not set"
}
if {$::env(CHECK_PARASITICS) ne "global_routing"} {
  error "CHECK_PARASITICS is '$::env(CHECK_PARASITICS)', not global_routing"
}
source scripts/timing_load.tcl

set spef_name $::env(ESTIMATE_SPEF)
estimate_parasitics -global_routing -spef_file $spef_name.partial
file rename -force $spef_name.partial $spef_name
report_worst_slack -max -digits 3
puts "estimate: written to $spef_name"
