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

set changed {}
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

# Each changed net keeps one driver; its wiring goes, to be routed again
set changed_names [lsort [dict keys $changed]]
set list_file [open $out/changed_nets.txt w]
foreach name $changed_names {
  set net [$block findNet $name]
  set drivers 0
  set loads   0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT  {incr drivers}
      default {incr loads}
    }
    set cell_box [[$iterm getInst] getBBox]
    lappend xs [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    lappend ys [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || !$loads} {
    error "changed net $name has $drivers drivers and $loads loads"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "report: changed net %-40s %2d loads, half-perimeter %7.1f um" $name $loads $span]
  puts $list_file $name
}
close $list_file

set list_file [open $out/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list_file $name
}
close $list_file
puts "report: [llength $changed_names] changed nets, [dict size $used] spares used"

write_db $out/joined.odb
write_def $out/joined.def
