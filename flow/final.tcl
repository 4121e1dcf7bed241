# ==================================================================
# final.tcl    fill, checks, final views and timing
# ==================================================================

# The ECO stage sources this file with its own design loaded and its
# own stage name set.
if {![info exists final_stage]} {
  source flow/settings.tcl
  set_thread_count $threads
  set final_stage final

  set input_db route.odb
  set ::clock_tree_built 1
  source flow/load.tcl
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(FLOW_DIR)/$final_stage

# ------------------------------------------------------------------
# Fill and legality
# ------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose -report_file_name ${out}_legality.rpt
global_connect

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are unconnected"
}

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      ${out}.odb
write_def     ${out}.def
write_verilog -remove_cells $fill_cells ${out}.v

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

drt::check_drc -output_file ${out}_drc.rpt
set markers 0
set lines   0
set report [open ${out}_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string trim $line] ne ""} {
    incr lines
  }
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
if {$lines && !$markers} {
  error "${out}_drc.rpt has $lines lines and no marker"
}
set antenna_nets [check_antennas -report_file ${out}_antenna.rpt]
puts "report: drc markers $markers, antenna violations $antenna_nets"

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
puts [format "report: placed cells %d, area %.0f um2 (taps, fill and decap left out)" $cells $cell_area]

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef ${out}.spef
read_spef ${out}.spef

# Only the clock cells of the technology set-up and the clock gates may
# drive a clock net
set clock_cells [read_list $::env(FLOW_CLOCK_CELLS)]
set foreign_cells 0
set tree_cells    0
set worst_slew 0.0
set worst_pin  ""
foreach pin [get_pins -of_objects [get_cells -hier *]] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property $pin instance]
  set master [get_property $cell ref_name]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {![sta::is_clock $output]} {
      continue
    }
    if {$master in $clock_cells} {
      incr tree_cells
    } elseif {![regexp {__s?dlclkp_} $master]} {
      puts "clock: [get_full_name $cell] ($master) drives a clock net"
      incr foreign_cells
    }
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
puts [format "report: worst clock slew %.3f ns at %s" $worst_slew $worst_pin]
puts "report: clock tree cells $tree_cells, cells on clock nets outside the clock lists $foreign_cells"

# Spread of the late arrival over the registers of each clock, clock
# gates left out, and of the macros against them
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [string map {\\ {}} [$inst getName]]]
  }
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macro_cells] {
  if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
    lappend macro_clock_pins $pin
  }
}
foreach clock [all_clocks] {
  if {![llength [get_property $clock sources]]} {
    continue
  }
  set clock [get_name $clock]
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![regexp {__s?dlclkp_} [get_property $cell ref_name]]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  set latencies [lsort -real $latencies]
  puts [format "report: %s skew %.3f ns (arrival %.3f to %.3f ns over %d registers)" $clock \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}] [lindex $latencies 0] \
    [lindex $latencies end] [llength $latencies]]
}
set latencies [lsort -real [lmap pin $macro_clock_pins {get_property $pin arrival_max_rise}]]
puts [format "report: macro clocks %.3f to %.3f ns" [lindex $latencies 0] [lindex $latencies end]]
report_clock_latency -corner slow
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

foreach scene {slow fast shift_slow shift_fast} {
  set setup_path [lindex [find_timing_paths -corner $scene -path_delay max -sort_by_slack] 0]
  set hold_path  [lindex [find_timing_paths -corner $scene -path_delay min -sort_by_slack] 0]
  puts [format "report: %s setup %.3f ns, hold %.3f ns" $scene \
    [get_property $setup_path slack] [get_property $hold_path slack]]
}
puts [format "report: setup tns %.3f ns" [sta::total_negative_slack -max]]
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max
report_checks -corner fast -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The macro pins that the specification bounds in slew
foreach pin [get_pins -of_objects $macro_cells] {
  set bound 0
  foreach pattern $macro_slew_pins {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      set bound 1
    }
  }
  if {!$bound} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![info exists worst_macro_slew] || $slew > $worst_macro_slew} {
    set worst_macro_slew $slew
    set worst_macro_pin  [get_full_name $pin]
  }
}
puts [format "report: worst macro address slew %.3f ns at %s" $worst_macro_slew $worst_macro_pin]

if {$markers || $antenna_nets || $foreign_cells} {
  error "$markers drc markers, $antenna_nets antenna violations, $foreign_cells cells on clock nets outside the lists"
}
