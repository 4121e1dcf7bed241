# ==================================================================
# spare_write.tcl    metal-only ECO: the spliced layout and its checks
# ==================================================================

source flow/settings.tcl
set_thread_count $metal_eco_threads

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
read_lef $::env(FLOW_SRAM_LEF)
read_def $::env(FLOW_DIR)/spliced.def
set out $::env(FLOW_DIR)/$::env(ECO_NAME)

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
