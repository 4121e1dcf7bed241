# ====================================================================
# scan_exception_shift.sdc    shift constraints with scan data taken out
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The tester drives both clock ports in phase at 20 MHz, so paths between
# the two trees are timed as synchronous.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name hclk     -period 50.0 [get_ports hclk]

# Shift held on
# Scan shift keeps scan_en and scan_mode high, which selects the chains and
# takes rst_n straight to the registers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# Resets held off
# The tester holds rst_n and hresetn high whenever scan_mode is high, in
# shift and in capture (tdec specification, sections 5.2 and 8.2), so no
# reset edge reaches a register in this mode and none is timed.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/tdec_common.tcl

# --------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb  [at_mean_arrival hclk]

# Core side: trace ingress, records, core reset and scan
set core_in  [get_ports {trc0_valid trc0_sync trc0_data[*] trc1_valid trc1_sync trc1_data[*] rec_ready rst_n scan_en scan_mode scan_in[*]}]
set core_out [get_ports {trc0_ready trc1_ready rec_valid rec_data[*] scan_out[*]}]
set_input_delay  {*}$core -max 10.0 $core_in
set_input_delay  {*}$core -min 0.0  $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0  $core_out

# AHB-Lite
set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$ahb -max 10.0 $ahb_in
set_input_delay  {*}$ahb -min 0.0  $ahb_in
set_output_delay {*}$ahb -max 10.0 $ahb_out
set_output_delay {*}$ahb -min 0.0  $ahb_out

# --------------------------------------------------------------------
# Scan data
# --------------------------------------------------------------------

# Bad input: the functional mode's scan data exceptions, which shift must
# never carry because it captures SCD at every edge
proc scan_data_pins {clock sources} {
  set names [dict create]
  foreach source $sources {
    dict set names [get_full_name $source] 1
  }
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SCD"] {
    set own 1
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {![dict exists $names [get_full_name $start]]} {
        set own 0
      }
    }
    if {$own} {
      lappend pins $pin
    }
  }
  return $pins
}

# Scan data from clk_core registers and the scan inputs into clk_core flops
set_false_path -to [scan_data_pins clk_core [concat [all_registers -clock clk_core -clock_pins] [get_ports scan_in[*]]]]
# Scan data from hclk registers into hclk flops
set_false_path -to [scan_data_pins hclk [all_registers -clock hclk -clock_pins]]
