# ==================================================================
# spare_join.tcl    metal-only ECO: spare pins joined to their nets
# ==================================================================

source flow/settings.tcl

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(FLOW_DIR)
set new_prefix $::env(ECO_NAME)_

# ------------------------------------------------------------------
# Joins
# ------------------------------------------------------------------

# Names keep their DEF escapes, so lines are split on white space and
# never read as Tcl lists
set joins {}
set join_file [open $::env(ECO_JOINS)]
foreach line [split [read $join_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} {
    continue
  }
  if {[llength $fields] != 3} {
    error "joins: cannot read '$line'"
  }
  lappend joins $fields
}
close $join_file

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [$net getSigType] eq "SIGNAL"} {
      return [$net getName]
    }
  }
  return ""
}

# A spare is taken only while every input still sits on its group's tie
set used {}
foreach join $joins {
  lassign $join inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "joins: no instance $inst_name"
  }
  if {[$inst findITerm $pin_name] eq "NULL"} {
    error "joins: $inst_name has no pin $pin_name"
  }
  if {[string match ${spare_prefix}* $inst_name] && ![dict exists $used $inst_name]} {
    set group [regsub {_[a-z]+_[0-9]+$} $inst_name ""]
    set tie ${group}_low
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {$pin in {CLK RESET_B SET_B SCD SCE}} {
        continue
      }
      if {$net eq "NULL" || [$net getName] ne $tie} {
        error "joins: spare $inst_name pin $pin is not on its tie $tie"
      }
    }
    dict set used $inst_name [[$inst getMaster] getName]
  }
}

# Pins of every net that a join touches, before and after
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $pins
}

set changed {}
set before  {}
foreach join $joins {
  lassign $join inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  foreach net [list [$iterm getNet] [$block findNet $net_name]] {
    if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
}

foreach join $joins {
  lassign $join inst_name pin_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $used $inst_name] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
    error "joins: $inst_name/$pin_name is an output of a base cell"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match ${new_prefix}* $net_name]} {
      error "joins: no net $net_name, and a new net must start with $new_prefix"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
  }
  dict set changed $net_name 1

  # Spare gates and tie nets are kept from repair; the mark goes back on
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      dict set net_keep [$touched getName] [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      $touched setDoNotTouch [dict get $net_keep [$touched getName]]
    }
  }
}

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------

# A new net is routed whole. A base net keeps its wiring: the trim step
# takes off what only reached the pins it lost, and the pins it gained
# are routed as branches to that wiring.
proc pin_shapes {file net_name iterm kind} {
  set inst      [$iterm getInst]
  set transform [$inst getTransform]
  set name      [$inst getName]/[[$iterm getMTerm] getName]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      puts $file "pin $net_name $name $kind [[$box getTechLayer] getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set changed_names [lsort [dict keys $changed]]
set list_file [open $out/changed_nets.txt w]
set pin_file  [open $out/changed_pins.txt w]
foreach name $changed_names {
  set net     [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads   0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT  {incr drivers}
      default {incr loads}
    }
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {$drivers != 1 || !$loads} {
    error "changed net $name has $drivers drivers and $loads loads"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]

  set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set kind [expr {[$net getWire] eq "NULL" ? "new" : "base"}]
  puts $pin_file "net $name $kind"
  set gained {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $old_pins} {
      pin_shapes $pin_file $name $iterm kept
    } else {
      pin_shapes $pin_file $name $iterm gained
      lappend gained $iterm
    }
  }
  foreach pin $old_pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set iterm [[$block findInst $inst_name] findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {[$iterm getNet] ne $net} {
      pin_shapes $pin_file $name $iterm lost
    }
  }

  puts [format "report: changed net %-34s %-4s %2d loads, %d gained pins, half-perimeter %7.1f um" \
    $name $kind $loads [llength $gained] $span]
  puts $list_file $name
}
close $list_file
close $pin_file

set list_file [open $out/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list_file $name
}
close $list_file
puts "report: [llength $changed_names] changed nets, [dict size $used] spares used"

write_db $out/joined.odb
write_def $out/joined.def
