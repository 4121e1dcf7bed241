# ==================================================================
# views.tcl    hand-off abstract, netlists, parasitics and timing models
# ==================================================================

source flow/settings.tcl
set_thread_count $threads

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set step    [setting VIEWS_STEP]
set out_dir [setting VIEWS_DIR]
set out     $out_dir/$design

read_db [setting VIEWS_DB]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Layers that carry the supply pins, from the pins themselves
proc supply_pin_layers {block} {
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name ni $layers} {
          lappend layers $name
        }
      }
    }
  }
  return $layers
}

# Obstruction rectangles of one layer in a LEF, in database units
proc lef_obstructions {path layer dbu} {
  set rects {}
  set in_obs 0
  set current ""
  set lef [open $path]
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set in_obs 1 }
      LAYER { set current [lindex $words 1] }
      END   { if {$in_obs && [llength $words] == 1} { set in_obs 0 } }
      RECT {
        if {$in_obs && $current eq $layer} {
          lappend rects [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        }
      }
    }
  }
  close $lef
  return $rects
}

proc rect_set {rects} {
  return [odb::orSets [lmap rect $rects {odb::newSetFromRect {*}$rect}]]
}

if {$step eq "abstract"} {

  # The bloated abstract blocks every layer that the block uses over the
  # whole outline, its supply pins included. On the supply pin layers the
  # obstruction is cut back to the metal that the block holds outside its
  # pins, so that the chip grid can land on the pins.
  write_abstract_lef -bloat_occupied_layers $out.lef.bloated
  write_abstract_lef -bloat_factor 0 $out_dir/scratch_shapes.lef

  set pin_layers [supply_pin_layers $block]
  if {![llength $pin_layers]} {
    error "the block has no supply pins"
  }
  set kept {}
  foreach layer $pin_layers {
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set held [rect_set [lef_obstructions $out_dir/scratch_shapes.lef $layer $dbu]]
    set free [odb::subtractSet $held [rect_set $pins]]
    set rects [lmap rect [odb::getRectangles $free] {
      list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
    dict set kept $layer $rects
    puts [format "views: %s holds %d supply pin shapes and %d other rectangles" \
      $layer [llength $pins] [llength $rects]]
  }
  file delete $out_dir/scratch_shapes.lef

  # Rewrite the obstructions of the pin layers
  set source [open $out.lef.bloated]
  set target [open $out.lef.partial w]
  set in_obs 0
  set skip 0
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set skip [expr {[lindex $words 1] in $pin_layers}]
    } elseif {$in_obs && $line eq "  END"} {
      dict for {layer rects} $kept {
        if {![llength $rects]} continue
        puts $target "    LAYER $layer ;"
        foreach rect $rects {
          puts $target "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}]] ;"
        }
      }
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $out.lef.bloated

  # ----------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------

  # Taps, fill and decap have no signal pin and stay out of the timing
  # netlist. The netlist for LVS keeps every cell, with its supply pins.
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
  write_verilog -include_pwr_gnd $out.pwr.v.partial

  file rename -force $out.lef.partial $out.lef
  file rename -force $out.v.partial $out.v
  file rename -force $out.pwr.v.partial ${out}_pwr.v
  exit
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

if {$step eq "extract"} {

  # The technology LEF gives the cuts no resistance, so they take the
  # values of the kit's Magic extraction, in ohms per cut.
  set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }

  set spef [setting VIEWS_SPEF]
  define_process_corner -ext_model_index 0 views
  extract_parasitics -ext_model_file [setting VIEWS_RULES]
  write_spef $spef.partial
  file rename -force $spef.partial $spef
  exit
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The project's constraints count the port budgets from the mean clock
# arrival at the registers. With every corner loaded, each clock gets the
# register whose arrival is nearest that mean at every corner, and the
# hand-off constraints name its clock pin.
if {$step eq "budgets"} {
  set corners [setting VIEWS_CORNERS]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [setting VIEWS_LIBS_$corner] {
      read_liberty -corner $corner $lib
    }
  }
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner [setting VIEWS_SPEF_$corner]
  }
  read_sdc [setting VIEWS_SDC]

  set budgets [setting VIEWS_BUDGETS]
  set report [open $budgets.partial w]
  puts $report "clock reference_pin [join $corners]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "no reference pin for $name: is its tree built?"
    }
    set pin [get_full_name [lindex $words $at+1]]
    set means [lmap corner $corners {format %.3f [mean_clock_arrival $name $corner]}]
    puts $report "$name $pin [join $means]"
    puts "views: $name mean arrival [join $means] ns, reference pin $pin"
  }
  close $report
  file rename -force $budgets.partial $budgets
  exit
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# One corner in the session: with several loaded, the model takes the
# slow corner's clock-to-output at every corner.
if {$step eq "model"} {
  set lib_out [setting VIEWS_LIB]
  foreach lib [setting VIEWS_LIBS] {
    read_liberty $lib
  }
  set ::clock_tree_built 1

  # The constraints go ahead of the parasitics, since a load set after
  # them is timed wrongly until they are read again.
  read_sdc [setting VIEWS_SDC]
  read_spef [setting VIEWS_SPEF]
  write_timing_model -library_name [file rootname [file tail $lib_out]] -cell_name $design $lib_out.partial
  file rename -force $lib_out.partial $lib_out
  exit
}

error "unknown step $step"
