# ==================================================================
# scan_exception.tcl    timing exceptions on scan data, by mode
# ==================================================================

source scripts/timing_load.tcl

set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  error "CHECK_MODE is '$mode', not func or shift"
}
set written $::env(CHECK_OUT)
set scan_clocks {clk_core hclk}
set failed 0

proc verdict {passed text} {
  global failed
  if {!$passed} {
    set failed 1
  }
  puts [string trimright "[expr {$passed ? "PASS" : "FAIL"}]  $text"]
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# A scan flop is any cell with both SCD and SCE
set scan_flops {}
foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SCD" *] {
  set cell [$pin instance]
  set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCE"]
  if {[llength $enable] == 1} {
    dict set scan_flops [get_full_name $pin] [list $pin $enable]
  }
}
if {![dict size $scan_flops]} {
  error "no scan flop found in the layout"
}

# ------------------------------------------------------------------
# Exceptions as the timer holds them
# ------------------------------------------------------------------

file mkdir [file dirname $written]
write_sdc $written
set stream [open $written]
set text [read $stream]
close $stream

# The written constraints are evaluated in an interpreter that knows
# only the object queries and the four exception commands, so that an
# unknown command or option stops the check instead of being passed over.
set exceptions {}

proc sdc_objects {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "unexpected arguments to the $kind query: $args"
  }
  set objects {}
  foreach name [lindex $args 0] {
    lappend objects [list $kind $name]
  }
  return $objects
}

proc sdc_list {args} {
  set objects {}
  foreach part $args {
    foreach object $part {
      if {[llength $object] != 2 || [lindex $object 0] ni {clocks ports pins cells nets}} {
        error "'$object' is no object"
      }
      lappend objects $object
    }
  }
  return $objects
}

proc sdc_exception {command args} {
  global exceptions
  set record [dict create command $command from {} to {} through {} setup 0 hold 0 value {}]
  set flags {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}
  set parts {
    -from from -rise_from from -fall_from from
    -to to -rise_to to -fall_to to
    -through through -rise_through through -fall_through through
  }
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $flags} {
      if {$word in {-setup -hold}} {
        dict set record [string range $word 1 end] 1
      }
    } elseif {[dict exists $parts $word]} {
      incr index
      if {$index >= [llength $args]} {
        error "$command: $word without objects"
      }
      dict lappend record [dict get $parts $word] {*}[sdc_list [lindex $args $index]]
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {$index == [llength $args] - 1 && [string is double -strict $word] && $command ne "set_false_path"} {
      dict set record value $word
    } else {
      error "$command: unexpected argument '$word'"
    }
  }
  if {$command ne "set_false_path" && [dict get $record value] eq ""} {
    error "$command without a value"
  }

  # Neither -setup nor -hold means both
  if {![dict get $record setup] && ![dict get $record hold]} {
    dict set record setup 1
    dict set record hold 1
  }
  lappend exceptions $record
  return
}

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
foreach kind {clocks ports pins cells nets} {
  $reader alias get_$kind sdc_objects $kind
}
$reader alias list sdc_list
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command $exception_commands {
  $reader alias $command sdc_exception $command
}

# Commands run over continued lines and open braces
set unread {}
set found 0
set command ""
foreach line [split $text \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    set command "[string range $command 0 end-1] "
    continue
  }
  if {![info complete $command]} {
    append command \n
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> name] && $name in $exception_commands} {
    incr found
    if {[catch {$reader eval $command} message]} {
      lappend unread "[string range $command 0 79]: $message"
    }
  }
  set command ""
}
interp delete $reader
if {$command ne ""} {
  lappend unread "[string range $command 0 79]: continued past the end"
}
foreach item [lrange $unread 0 9] {
  puts "unread $item"
}
verdict [expr {![llength $unread] && $found == [llength $exceptions]}] \
  "exceptions read at $mode: [llength $exceptions] of $found in the written constraints, [llength $unread] unread"

# Every named object must be found exactly once in the layout
set resolved {}
foreach record $exceptions {
  foreach part {from to through} {
    foreach object [dict get $record $part] {
      dict set resolved $object {}
    }
  }
}
set lost 0
foreach kind {clocks ports pins cells nets} {
  set names {}
  foreach object [dict keys $resolved] {
    if {[lindex $object 0] eq $kind} {
      lappend names [lindex $object 1]
    }
  }
  if {![llength $names]} {
    continue
  }
  set handles [get_$kind -quiet $names]
  if {$kind eq "clocks"} {
    set full_names [lmap handle $handles {get_name $handle}]
  } else {
    set full_names [lmap handle $handles {get_full_name $handle}]
  }
  if {[lsort $full_names] ne [lsort $names]} {
    puts "lost   [expr {[llength $names] - [llength $full_names]}] of [llength $names] $kind named in the exceptions"
    incr lost
    continue
  }
  foreach name $full_names handle $handles {
    dict set resolved [list $kind $name] $handle
  }
}
verdict [expr {!$lost}] "objects of the exceptions at $mode found in the layout: [dict size $resolved]"
if {$lost} {
  exit 1
}

# What an object of an exception is, as the judgements below see it
proc object_kind {object} {
  global resolved scan_flops
  lassign $object kind name
  set handle [dict get $resolved $object]
  switch -- $kind {
    clocks {
      return clock
    }
    ports {
      return [expr {[regexp {^scan_in\[[0-9]+\]$} $name] ? "scan_in" : "port"}]
    }
    pins {
      if {[string match sky130_sram_* [get_property [$handle instance] ref_name]]} {
        return macro_pin
      }
      if {[dict exists $scan_flops $name]} {
        return scan_data_pin
      }
      if {[get_property $handle lib_pin_name] eq "D"} {
        return d_pin
      }
      return pin
    }
  }
  return $kind
}

# ------------------------------------------------------------------
# Timing at the SCD pins
# ------------------------------------------------------------------

# Setup and hold slack of every SCD pin, INF where it has no check
set untimed_setup {}
set untimed_hold {}
dict for {pin flop} $scan_flops {
  set handle [lindex $flop 0]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $handle $property]
    if {$slack eq "INF"} {
      dict set untimed_$check $pin {}
    } elseif {![string is double -strict $slack]} {
      error "no $check slack at $pin"
    }
  }
}
set scan_count [dict size $scan_flops]
puts "FIGURE scan_flops $scan_count $mode"

if {$mode eq "shift"} {

  # ----------------------------------------------------------------
  # Shift: scan data fully timed
  # ----------------------------------------------------------------

  set named {}
  foreach record $exceptions {
    foreach part {from to through} {
      foreach object [dict get $record $part] {
        if {[object_kind $object] in {scan_data_pin scan_in}} {
          dict set named [lindex $object 1] [dict get $record command]
        }
      }
    }
  }
  foreach name [lrange [dict keys $named] 0 19] {
    puts "named  $name  in [dict get $named $name]"
  }
  verdict [expr {![dict size $named]}] \
    "no exception at shift names an SCD pin or a scan_in port: [dict size $named] named"
  verdict [expr {![dict size $untimed_setup] && ![dict size $untimed_hold]}] \
    "every SCD pin timed at shift: [dict size $untimed_setup] without setup, [dict size $untimed_hold] without hold, of $scan_count"
  exit $failed
}

# ------------------------------------------------------------------
# Func: crossing and reset exceptions set apart
# ------------------------------------------------------------------

# Exceptions from one clock to another that name no pin bound the
# crossings, and those from rst_n alone bound the core reset. Both are
# left alone. Every other exception is judged as one on scan data.
set scan_exceptions {}
set left_alone 0
foreach record $exceptions {
  set from    [lmap object [dict get $record from] {object_kind $object}]
  set to      [lmap object [dict get $record to] {object_kind $object}]
  set through [dict get $record through]
  set from_clocks [lmap object [dict get $record from] {lindex $object 1}]
  set to_clocks   [lmap object [dict get $record to] {lindex $object 1}]
  set crossing [expr {[llength $from] && [llength $to] && ![llength $through]
    && [lsort -unique $from] eq "clock" && [lsort -unique $to] eq "clock"}]
  foreach clock $from_clocks {
    if {$clock in $to_clocks} {
      set crossing 0
    }
  }
  set reset [expr {[dict get $record from] eq [list {ports rst_n}] && ![llength $to] && ![llength $through]}]
  if {$crossing || $reset} {
    incr left_alone
  } else {
    lappend scan_exceptions $record
  }
}
puts "FIGURE exceptions_left_alone $left_alone $mode"

# ------------------------------------------------------------------
# Func: what the scan data exceptions name
# ------------------------------------------------------------------

set faults [dict create d_pin {} macro_pin {} port {} start {} end {} command {}]
set excepted {}
foreach record $scan_exceptions {
  if {[dict get $record command] ne "set_false_path"} {
    dict lappend faults command [dict get $record command]
  }

  # Without -from the exception takes in every start, which SCE at 0 allows
  foreach object [dict get $record from] {
    set kind [object_kind $object]
    set name [lindex $object 1]
    if {($kind eq "clock" && $name in $scan_clocks) || $kind eq "scan_in"} {
      continue
    }
    dict lappend faults start $name
    if {$kind in {d_pin macro_pin port}} {
      dict lappend faults $kind $name
    }
  }
  set ends [concat [dict get $record to] [dict get $record through]]
  if {![llength $ends]} {
    dict lappend faults end "(none)"
  }
  foreach object $ends {
    set kind [object_kind $object]
    set name [lindex $object 1]
    if {$kind eq "scan_data_pin"} {
      dict set excepted $name {}
      continue
    }
    dict lappend faults end $name
    if {$kind in {d_pin macro_pin port}} {
      dict lappend faults $kind $name
    }
  }
}

foreach {key text} {
  d_pin     "D pins"
  macro_pin "macro pins"
  port      "ports other than scan_in"
} {
  set names [lsort -unique [dict get $faults $key]]
  verdict [expr {![llength $names]}] "$text in scan data exceptions: [llength $names] [join [lrange $names 0 4]]"
}
set names [lsort -unique [dict get $faults command]]
verdict [expr {![llength $names]}] \
  "scan data exceptions are false paths only: [llength $names] of other kinds [join $names]"
set names [lsort -unique [dict get $faults start]]
verdict [expr {![llength $names]}] \
  "scan data exceptions start at [join $scan_clocks {, }] or scan_in only: [llength $names] other start points [join [lrange $names 0 4]]"
set names [lsort -unique [dict get $faults end]]
verdict [expr {![llength $names]}] \
  "scan data exceptions end at SCD pins of scan flops only: [llength $names] other objects [join [lrange $names 0 4]]"
set open_start 0
foreach record $scan_exceptions {
  if {![llength [dict get $record from]]} {
    incr open_start
  }
}
verdict [expr {[llength $scan_exceptions] && [dict size $excepted]}] \
  "scan data exceptions found: [llength $scan_exceptions], $open_start without -from, naming [dict size $excepted] SCD pins"

# ------------------------------------------------------------------
# Func: SCE held low
# ------------------------------------------------------------------

set not_held {}
foreach pin [dict keys $excepted] {
  set enable [lindex [dict get $scan_flops $pin] 1]
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "0"} {
    lappend not_held "[get_full_name $enable] at $value"
  }
}
foreach item [lrange $not_held 0 9] {
  puts "held   $item, not 0"
}
verdict [expr {![llength $not_held]}] \
  "SCE held at 0 by case analysis at every excepted scan flop: [llength $not_held] of [dict size $excepted] not held"

# ------------------------------------------------------------------
# Func: the timer against the written exceptions
# ------------------------------------------------------------------

# An SCD pin without a setup check must be named by a scan data
# exception. SCD pins still timed are listed with the clock that launches
# them, since they are expected to be the hops between the two clocks.
set unexplained {}
foreach pin [dict keys $untimed_setup] {
  if {![dict exists $excepted $pin]} {
    lappend unexplained $pin
  }
}
foreach pin [lrange $unexplained 0 9] {
  puts "escape $pin without setup check and not named by a scan data exception"
}
verdict [expr {![llength $unexplained]}] \
  "every SCD pin without a setup check is named by a scan data exception: [llength $unexplained] not named"

# Excepted SCD pins by the clock of their flop
foreach clock $scan_clocks {
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SCD"] {
    set name [get_full_name $pin]
    if {[dict exists $excepted $name] && [dict exists $untimed_setup $name]} {
      incr count
    }
  }
  puts "FIGURE scd_pins_excepted $count $clock $mode"
}

set timed 0
set shown 0
foreach pin [dict keys $scan_flops] {
  if {[dict exists $untimed_setup $pin]} {
    continue
  }
  incr timed
  if {[incr shown] > 20} {
    continue
  }
  set handle [lindex [dict get $scan_flops $pin] 0]
  set path [find_timing_paths -to $handle -path_delay max]
  set start [get_full_name [get_property $path startpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  puts [format "registers  SCD timed at %s, from %s at %s to %s, slack %.3f ns" \
    [get_full_name [$handle instance]] $launch $start $capture [get_property $path slack]]
}
puts "FIGURE scd_pins_timed $timed $mode"
exit $failed
