# ==================================================================
# extract_rc.tcl    routed layout to SPEF with the kit's rules
# ==================================================================

foreach name {CHECK_DEF CHECK_LEFS CHECK_RULES CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_RULES)] {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# An unrouted layout would give a SPEF of pin capacitance alone
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {!$wired} {
  error "$::env(CHECK_DEF) holds no routed wire"
}

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_OUT).partial
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
puts "extraction: $wired routed nets written to $::env(CHECK_OUT)"
