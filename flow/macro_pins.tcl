# ==================================================================
# macro_pins.tcl    a driver against each slew-bound macro pin
# ==================================================================

# The macro's view bounds these pins far below any cell's reach, and the
# run-time view drops that bound, so repair would leave them on the data
# limit. Each pin gets its own driver a few microns off the macro edge,
# and the driver and its net are kept from later repair, which would
# otherwise shrink the driver or move it away from the pin.
set pin_drivers 0
set tied_pins   0
set drivers     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set bound 0
    foreach pattern $macro_slew_pins {
      if {[string match $pattern $pin_name]} {
        set bound 1
      }
    }
    if {!$bound || [$iterm getNet] eq "NULL"} {
      continue
    }

    # A pin tied to a constant never switches
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [$db findMaster $tie_cell]} {
        set tied 1
      }
    }
    if {$tied} {
      incr tied_pins
      continue
    }

    # Out of the macro through its nearest edge, past the halo
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {round(($macro_halo + $macro_driver_gap) * $dbu)}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] -> driver_x driver_y

    set pin [get_pins [string map {\\ {}} "[$inst getName]/$pin_name"]]
    insert_buffer -load_pins $pin -buffer_cell $macro_driver_cell \
      -location [list [um $driver_x] [um $driver_y]] \
      -buffer_name macro_pin_driver -net_name macro_pin_net
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    $net setDoNotTouch 1
    incr pin_drivers
  }
}
# Every later legalization would push them off into the crowded gap
# between the macro columns, so they are legalized once and then fixed.
detailed_placement
foreach driver $drivers {
  $driver setDoNotTouch 1
  $driver setPlacementStatus FIRM
}

puts "report: $pin_drivers macro pins given a driver of their own, $tied_pins tied"
if {$pin_drivers + $tied_pins != $macro_slew_pin_count} {
  error "[expr {$pin_drivers + $tied_pins}] macro pins found, $macro_slew_pin_count expected"
}
