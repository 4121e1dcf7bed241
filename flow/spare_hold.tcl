# ==================================================================
# spare_hold.tcl    metal-only ECO: every other net held as special
# ==================================================================

# The router moves the wires of neighbours and clock trunks on an
# incremental route, whatever their wire type or marks. Special wiring
# it leaves alone, so every routed net but those routed here becomes
# special in this scratch session, shape by shape. Special wiring has no
# rule of its own, so the wider spacing of a clock net's non-default rule
# is kept by blockages around its wires.

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_DIR)/trimmed.def
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Nets routed here
# ------------------------------------------------------------------

# New nets are routed whole, as is a base net left with no wiring by
# the trim step. A base net that gained pins keeps its
# wiring, held like every other net's, and the same wiring becomes the
# shapes of a pin of its own, which the router may join. Its kept pins
# wait on a held net, so that only the branches from the gained pins to
# the wiring are routed here and added to it by the splice.
set routed {}
set gained {}
set pin_file [open $::env(FLOW_DIR)/changed_pins.txt]
foreach line [split [read $pin_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net {
      if {[lindex $fields 2] eq "new"} {
        dict set routed [lindex $fields 1] [lindex $fields 1]
      }
    }
    pin {
      if {[lindex $fields 3] eq "gained"} {
        dict set gained [lindex $fields 1] [lindex $fields 2] 1
      }
    }
  }
}
close $pin_file

set branch_file [open $::env(FLOW_DIR)/branch_nets.txt w]
set waiting  {}
set branches {}
set count 0
foreach name [lsort [dict keys $gained]] {
  if {[dict exists $routed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    dict set routed $name $name
    puts $branch_file "$name $name"
    continue
  }
  set wait [odb::dbNet_create $block $::env(ECO_NAME)_kept_[incr count]]
  foreach iterm [$net getITerms] {
    if {[dict exists [dict get $gained $name] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    set inst  [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $wait
    $inst setDoNotTouch $touch
  }
  $wait setSpecial
  set bterm [odb::dbBTerm_create $net $::env(ECO_NAME)_wiring_$count]
  $bterm setIoType INOUT
  dict set branches $name [list $bterm [odb::dbBPin_create $bterm]]
  dict set routed  $name $name
  dict set waiting [$wait getName] $name
  puts $branch_file "$name $name"
}
close $branch_file

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------

proc keep_out {rule layer x1 y1 x2 y2} {
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] eq "NULL"} {
    return
  }
  set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
  if {$extra > 0} {
    lappend ::keep_outs [odb::dbObstruction_create [ord::get_db_block] $layer \
      [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
  }
}

set held      0
set held_nets {}
set keep_outs {}
set unrouted  0
set shapes    0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set branch [dict exists $branches [$net getName]]
  if {[$net isSpecial] || ([dict exists $routed [$net getName]] && !$branch)} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr unrouted
    continue
  }
  set pin   [expr {$branch ? [lindex [dict get $branches [$net getName]] 1] : ""}]
  set rule  [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        keep_out $rule [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
      }
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      keep_out $rule $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      if {$pin ne "" && [$layer getType] eq "ROUTING"} {
        odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  if {$branch} {
    [lindex [dict get $branches [$net getName]] 1] setPlacementStatus FIRM
  } else {
    $net setSpecial
  }
  lappend held_nets $net
  incr held
}
puts "report: $held nets held as special wiring, $shapes shapes,\
  [llength $keep_outs] blockages for non-default spacing, and $unrouted unrouted nets held"
