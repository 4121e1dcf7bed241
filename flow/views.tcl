# ==================================================================
# views.tcl    hand-off abstract, netlist, parasitics and timing model
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

foreach name {VIEWS_DB VIEWS_DIR VIEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_DIR)/$design

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set failures 0
proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc signal_ports {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

if {$corner eq "abstract"} {

  # ----------------------------------------------------------------
  # Abstract and netlist
  # ----------------------------------------------------------------

  write_abstract_lef -bloat_occupied_layers $out.lef.partial

  # Taps, fill and decap have no signal pin and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] ni {POWER GROUND} ? 1 : [continue]}
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out.v.partial

  # ----------------------------------------------------------------
  # Abstract against the floorplan
  # ----------------------------------------------------------------

  # Pins of the LEF, each with its use and the edges its shapes touch
  set lef [open $out.lef.partial]
  set pin  ""
  set size ""
  array set edges {}
  array set uses  {}
  array set xs    {}
  foreach line [split [read $lef] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        set edges($pin) {}
        set uses($pin)  SIGNAL
      }
      USE {
        if {$pin ne ""} {
          set uses($pin) [lindex $words 1]
        }
      }
      RECT {
        if {$pin ne ""} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          set xs($pin) [expr {($x1 + $x2) / 2.0}]
          foreach {edge touches} [list west [expr {$x1 < 0.01}] \
              east [expr {$x2 > $die_width - 0.01}] south [expr {$y1 < 0.01}] \
              north [expr {$y2 > $die_height - 0.01}]] {
            if {$touches && $edge ni $edges($pin)} {
              lappend edges($pin) $edge
            }
          }
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $lef

  if {abs([lindex $size 0] - $die_width) > 0.01 || abs([lindex $size 1] - $die_height) > 0.01} {
    fail "LEF size $size differs from the die $die_width x $die_height"
  }

  set lef_signals [lsort [lmap name [array names uses] {
    expr {$uses($name) in {POWER GROUND} ? [continue] : $name}
  }]]
  set ports [signal_ports $block]
  foreach name $ports {
    if {$name ni $lef_signals} {
      fail "port $name has no LEF pin"
    }
  }
  foreach name $lef_signals {
    if {$name ni $ports} {
      fail "LEF pin $name is no port"
    }
  }

  # Edge of each port group, as the floorplan places them
  set expected {}
  foreach pattern $pins_west {
    lappend expected $pattern west
  }
  foreach {names edge} [list $pins_south_west south $pins_south_east south $pins_north north] {
    foreach pattern $names {
      lappend expected $pattern $edge
    }
  }
  array set edge_count {}
  foreach name $lef_signals {
    set want ""
    foreach {pattern edge} $expected {
      if {[string match $pattern $name]} {
        set want $edge
        break
      }
    }
    if {$want eq ""} {
      fail "port $name is in no pin group of the floorplan"
    } elseif {$edges($name) ne $want} {
      fail "pin $name lies on {$edges($name)}, the floorplan puts it $want"
    }
    incr edge_count($edges($name))
  }

  # Channel 0 ingress keeps to the west half of the south edge, channel 1 to the east
  foreach pattern $pins_south_west {
    foreach name [lsearch -all -inline $lef_signals $pattern] {
      if {$xs($name) > $die_width / 2} {
        fail "pin $name is east of the middle"
      }
    }
  }
  foreach pattern $pins_south_east {
    foreach name [lsearch -all -inline $lef_signals $pattern] {
      if {$xs($name) < $die_width / 2} {
        fail "pin $name is west of the middle"
      }
    }
  }

  foreach {net use} [list $power_net POWER $ground_net GROUND] {
    if {![info exists uses($net)] || $uses($net) ne $use} {
      fail "supply pin $net is missing or not $use"
    }
  }

  puts [format "views: abstract %.2f x %.2f um, %d signal pins (%s), supply pins %s %s" \
    {*}$size [llength $lef_signals] \
    [join [lmap edge {west north south east} {
      expr {[info exists edge_count($edge)] ? "$edge $edge_count($edge)" : "$edge 0"}
    }] ", "] $power_net $ground_net]

  if {$failures} {
    error "$failures abstract check(s) failed"
  }
  file rename -force $out.lef.partial $out.lef
  file rename -force $out.v.partial $out.v
  exit
}

foreach name {VIEWS_LIBS VIEWS_RULES VIEWS_SDC VIEWS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so they take the
# values of the kit's Magic extraction, in ohms per cut.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 views
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF).partial

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# One corner in the session: with several loaded, the model takes
# the slow corner's clock-to-output at every corner.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF).partial

# Drivers left without parasitics must have no load and no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set listed   0
set reported ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) .*drivers} $line -> count]} {
    set reported [expr {$reported eq "" ? $count : $reported + $count}]
    continue
  }
  if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
    if {[string trim $line] ne ""} {
      fail "annotation report line not understood: $line"
    }
    continue
  }
  incr listed
  set inst [$block findInst [string map {\\ ""} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fail "unannotated driver $inst_name/$pin_name is not in the database"
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] + [llength [$net getBTerms]] > 1 || [$net getWire] ne "NULL")} {
    fail "net [$net getName] has loads or wires and no parasitics"
  } else {
    incr unloaded
  }
}
if {$reported eq "" || $reported != $listed} {
  fail "annotation report gives {$reported} drivers and lists $listed"
}
set spef [open $::env(VIEWS_SPEF).partial]
set spef_nets [regexp -all -line {^\*D_NET } [read $spef]]
close $spef
puts "views: $corner parasitics of $spef_nets nets, $unloaded drivers without load left out"

report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $out.lib.partial

# ------------------------------------------------------------------
# Timing model against the ports
# ------------------------------------------------------------------

# Per pin, arc kind and clock: the range of each table's first entry,
# at zero input transition and the smallest load
set lib [open $out.lib.partial]
set pin ""
set related ""
set kind ""
set table ""
set pending 0
array set worst {}
array set lib_pins {}
foreach line [split [read $lib] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin [string trim $name]
    set lib_pins($pin) 1
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set related ""
    set kind ""
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
    set related [string trim $name]
  } elseif {[regexp {timing_type\s*:\s*"?([^";]+)"?} $line -> name]} {
    set kind [string trim $name]
  } elseif {[regexp {^\s*([a-z_]+)\s*\([^)]*\)\s*\{} $line -> name]} {
    set table $name
  }
  if {[regexp {^\s*values\s*\((.*)$} $line -> line]} {
    set pending [expr {$table in {cell_rise cell_fall rise_constraint fall_constraint}}]
  }
  if {$pending && $pin ne "" && [regexp -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $line value]} {
    set pending 0
    set key [list $pin $kind $related]
    if {![info exists worst($key)]} {
      set worst($key) [list $value $value]
    } else {
      lassign $worst($key) low high
      set worst($key) [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
  }
}
close $lib

# Bus bits appear as pin groups of their own
set missing {}
foreach name [signal_ports $block] {
  if {![info exists lib_pins($name)]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] ports have no Liberty pin: [lrange $missing 0 9]"
}

proc arc_range {pattern kind clock} {
  set low  ""
  set high ""
  foreach key [array names ::worst] {
    lassign $key pin pin_kind related
    if {[string match $pattern $pin] && $pin_kind eq $kind && $related eq $clock} {
      lassign $::worst($key) one two
      set low  [expr {$low eq "" ? $one : min($low, $one)}]
      set high [expr {$high eq "" ? $two : max($high, $two)}]
    }
  }
  return [list $low $high]
}

set periods {clk_core 13.333 hclk 20.0 "" 13.333}
foreach {label pattern kind clock} {
  "clk_core latency min"    clk_core   min_clock_tree_path ""
  "clk_core latency max"    clk_core   max_clock_tree_path ""
  "hclk latency min"        hclk       min_clock_tree_path ""
  "hclk latency max"        hclk       max_clock_tree_path ""
  "trc0_data setup"         trc0_data* setup_rising clk_core
  "trc0_data hold"          trc0_data* hold_rising  clk_core
  "rec_data clock-to-out"   rec_data*  rising_edge  clk_core
  "hrdata clock-to-out"     hrdata*    rising_edge  hclk
  "hwdata setup"            hwdata*    setup_rising hclk
  "rec_ready setup"         rec_ready  setup_rising clk_core
} {
  lassign [arc_range $pattern $kind $clock] low high
  if {$low eq ""} {
    fail "$label: no $kind arc to $clock"
    continue
  }
  set period [dict get $periods $clock]
  if {$high >= $period || $low <= -$period || ($kind ni {setup_rising hold_rising} && $low <= 0)} {
    fail [format "%s: %.3f to %.3f ns is no sane arc for a %.3f ns clock" $label $low $high $period]
  }
  puts [format "views: %-14s %-24s %7.3f to %7.3f ns" $corner $label $low $high]
}

if {$failures} {
  error "$failures timing model check(s) failed"
}
file rename -force $::env(VIEWS_SPEF).partial $::env(VIEWS_SPEF)
file rename -force $out.lib.partial ${out}_$corner.lib
