# ==================================================================
# spare_write.tcl    metal-only ECO: the spliced layout and its checks
# ==================================================================

source flow/settings.tcl
set_thread_count $metal_eco_threads

# The ECO database is the joined base database, with each changed net's
# wiring written again from the splice. A database read from the DEF
# would order the block's pins otherwise, and its abstract with them.
read_db $::env(FLOW_DIR)/joined.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out   $::env(FLOW_DIR)/$::env(ECO_NAME)

set encoder [odb::dbWireEncoder]
set wiring  [open $::env(FLOW_DIR)/wiring.txt]
set net     ""
set paths   0
foreach line [split [read $wiring] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  lassign $fields kind first
  if {$kind ne "net" && $net eq ""} {
    error "wiring.txt: '$line' before a net"
  }
  switch $kind {
    net {
      if {$net ne ""} {
        $encoder end
      }
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "wiring.txt: no net $first"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      $encoder newPath [$tech findLayer $first] ROUTED
      incr paths
    }
    point {
      $encoder addPoint {*}[lrange $fields 1 end]
    }
    via {
      set via [$tech findVia $first]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $first]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "wiring.txt: no via $first"
      }
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 end]
    }
    default {
      error "wiring.txt: cannot read '$line'"
    }
  }
}
if {$net ne ""} {
  $encoder end
}
close $wiring
puts "report: $paths paths written again on the changed nets"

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
puts "report: router markers $markers, antenna violations $antenna_nets"
if {$markers || $antenna_nets} {
  error "the ECO layout has $markers router markers and $antenna_nets antenna violations"
}
