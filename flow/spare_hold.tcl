# ==================================================================
# spare_hold.tcl    metal-only ECO: every other net held as special
# ==================================================================

# The router moves the wires of neighbours and clock trunks on an
# incremental route, whatever their wire type or marks. Special wiring
# it leaves alone, so every routed net but the changed ones becomes
# special in this scratch session, shape by shape. Special wiring has no
# rule of its own, so the wider spacing of a clock net's non-default rule
# is kept by blockages around its wires.

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_DIR)/joined.def
set block [ord::get_db_block]

set changed {}
set list_file [open $::env(FLOW_DIR)/changed_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed $name 1
}
close $list_file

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

set held   0
set held_nets {}
set keep_outs {}
set unrouted 0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr unrouted
    continue
  }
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
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "report: $held nets held as special wiring, $shapes shapes, [llength $keep_outs] blockages for non-default spacing, and $unrouted unrouted nets held"
