# ==================================================================
# clock_report.tcl    clock arrival, slew and power by region
# ==================================================================

# Run from the repository root on a routed netlist and its extraction
# at one corner, given as to the timing checks. The netlist has no
# places, so they are read from the DEF in CHECK_DEF.

source scripts/timing_load.tcl
source flow/settings.tcl

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock $clock_trunk_clock -rise_clock $clock_trunk_clock -edge_triggered -clock_pins] {
  set passes 0
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set passes 1
    }
  }
  if {!$passes} {
    lappend sinks $pin
  }
}
set macro_master [[ord::get_db] findMaster $sram_cell]
foreach cell [get_cells -quiet -filter "ref_name == $sram_cell" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
set wanted [dict create]
foreach pin $sinks {
  dict set wanted [get_full_name [get_cells -of_objects $pin]] {}
}

# The DEF escapes brackets and keeps the flat names otherwise. A macro
# counts at its middle, since its corner lies on a region's edge.
set places [dict create]
set macro_boxes {}
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {[dict exists $wanted $name]} {
    dict set places $name [expr {$master eq $sram_cell ? $x + [$macro_master getWidth] / 2 : $x}]
  }
  if {$master eq $sram_cell} {
    lappend macro_boxes $name $x
  }
}
close $def
if {[dict size $places] != [dict size $wanted]} {
  error "[expr {[dict size $wanted] - [dict size $places]}] clock sinks have no place in the DEF"
}

# Regions by x, from the macro clusters, as the clock tree sees them
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$macro_master getWidth]
set regions {}
foreach {cluster pattern} $clock_clusters {
  set low  1e12
  set high -1e12
  foreach {name x} $macro_boxes {
    if {[string match $pattern $name]} {
      set low  [expr {min($low, $x)}]
      set high [expr {max($high, $x + $width)}]
    }
  }
  if {$high < $low} {
    error "no macro matches $pattern"
  }
  lappend regions $cluster $low $high
}
lassign $regions first_name first_low first_high
lassign [lrange $regions end-2 end] last_name last_low last_high
set bounds [list "west column" -1e12 $first_low]
foreach {name low high} $regions {
  lappend bounds $name $low $high
}
lappend bounds centre $first_high $last_low

proc region_of {x} {
  set found [lindex $::bounds end-2]
  foreach {name low high} $::bounds {
    if {$x >= $low && $x <= $high} {
      set found $name
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Arrival and slew
# ------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set table [dict create]
foreach pin $sinks {
  set region [region_of [dict get $places [get_full_name [get_cells -of_objects $pin]]]]
  dict lappend table $region [get_property $pin arrival_max_rise]
}
set all {}
puts [format "%-14s %6s %9s %9s %9s %9s" region sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach {name low high} $bounds {
  if {![dict exists $table $name]} {
    puts [format "%-14s %6d" $name 0]
    continue
  }
  set values [lsort -real [dict get $table $name]]
  lappend all {*}$values
  set low  [lindex $values 0]
  set high [lindex $values end]
  puts [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f" $name [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}
set all [lsort -real $all]
puts [format "FIGURE clock_insertion_ns %.3f %.3f %s %s" [lindex $all 0] [lindex $all end] \
  $clock_trunk_clock $corner]
puts [format "FIGURE clock_region_skew_ns %.3f %s %s" [expr {[lindex $all end] - [lindex $all 0]}] \
  $clock_trunk_clock $corner]

# Each tap of the trunk, found by the name that the clock tree script
# gives its buffer, over the same sinks as the regions
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] {}
}
proc tree_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set passed 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend pins {*}[tree_pins [get_nets -of_objects $output]]
        set passed 1
      }
    }
    if {!$passed} {
      lappend pins $pin
    }
  }
  return $pins
}
puts [format "%-14s %6s %9s %9s %9s %9s" tap sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach cell [lsort [lmap cell [get_cells -quiet clock_tap_*] {get_full_name $cell}]] {
  set values {}
  foreach pin [tree_pins [get_nets -of_objects [get_pins $cell/X]]] {
    if {![dict exists $sink_names [get_full_name $pin]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend values $time
    }
  }
  set values [lsort -real $values]
  puts [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f" [string range $cell 10 end] [llength $values] \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Worst slew at any pin of either tree, by the region of its cell where
# the cell is a sink, and over the whole tree otherwise
set worst_slew 0.0
set tree_pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr tree_pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
puts [format "FIGURE clock_slew_ns %.3f %s over %d pins, worst at %s" $worst_slew $corner $tree_pins $worst_pin]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The activity of the flow's drop analysis on data inputs; the clocks
# toggle at their own rate
set_power_activity -input -activity $ir_activity
tee -variable power_log {report_power -digits 4}
set clock_power ""
foreach line [split $power_log \n] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set clock_power $total
  }
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set all_power $total
  }
}
if {$clock_power eq "" || ![info exists all_power]} {
  error "report_power has no Clock or Total row"
}
puts [format "FIGURE clock_power_mw %.3f of %.3f %s" [expr {1000 * $clock_power}] \
  [expr {1000 * $all_power}] $corner]
