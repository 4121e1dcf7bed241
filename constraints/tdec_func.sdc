# ====================================================================
# tdec_func.sdc    functional mode constraints
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The grade's clk_core period (tdec specification, section 5.1), which
# each sign-off configuration gives as the variable CLK_CORE_PERIOD of
# mode func. The bounds below that follow from it are written from it.
set clk_core_period $::env(CLK_CORE_PERIOD)

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name hclk     -period 20.000 [get_ports hclk]

# Scan held off
# Functional operation keeps scan_en and scan_mode low, which removes the
# shift paths and the bypass of the core reset synchronizer.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/tdec_common.tcl

# --------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb  [at_mean_arrival hclk]

# Trace ingress
set trace_in  [get_ports {trc0_valid trc0_sync trc0_data[*] trc1_valid trc1_sync trc1_data[*]}]
set trace_out [get_ports {trc0_ready trc1_ready}]
set_input_delay  {*}$core -max 5.3 $trace_in
set_input_delay  {*}$core -min 0.0 $trace_in
set_output_delay {*}$core -max 5.3 $trace_out
set_output_delay {*}$core -min 0.0 $trace_out

# Records
set record_in  [get_ports rec_ready]
set record_out [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core -max 6.0 $record_in
set_input_delay  {*}$core -min 0.0 $record_in
set_output_delay {*}$core -max 6.0 $record_out
set_output_delay {*}$core -min 0.0 $record_out

# AHB-Lite, with hresetn timed as an AHB input
set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$ahb -max 10.0 $ahb_in
set_input_delay  {*}$ahb -min 0.0  $ahb_in
set_output_delay {*}$ahb -max 10.0 $ahb_out
set_output_delay {*}$ahb -min 0.0  $ahb_out

# Scan
# Chain 0 starts with the hclk flops, so its input counts from hclk
set scan_core_in [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_ahb_in  [get_ports {scan_in[0]}]
set scan_out     [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 10.0 $scan_core_in
set_input_delay  {*}$core -min 0.0  $scan_core_in
set_input_delay  {*}$ahb  -max 10.0 $scan_ahb_in
set_input_delay  {*}$ahb  -min 0.0  $scan_ahb_in
set_output_delay {*}$core -max 10.0 $scan_out
set_output_delay {*}$core -min 0.0  $scan_out

# --------------------------------------------------------------------
# Scan data
# --------------------------------------------------------------------

# Mode func holds scan_en low, so every scan flop's SCE is constant 0 and
# no SCD input is captured. Paths into SCD are not timed here, except
# where a register or scan input of the other clock feeds it (the lockup
# latch between the clocks in chain 0). Such a hop stays under the
# crossing bounds below, which sign-off requires of every crossing.
proc scan_data_pins {clock foreign} {
  set names [dict create]
  foreach source $foreign {
    dict set names [get_full_name $source] 1
  }
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "lib_pin_name == SCD"] {
    set crossing 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[dict exists $names [get_full_name $start]]} {
        set crossing 1
      }
    }
    if {!$crossing} {
      lappend pins $pin
    }
  }
  return $pins
}

# Scan data of the clk_core flops, fed from clk_core registers and scan inputs
set_false_path -to [scan_data_pins clk_core [concat [all_registers -clock hclk -clock_pins] $scan_ahb_in]]
# Scan data of the hclk flops, fed from hclk registers and scan_in[0]
set_false_path -to [scan_data_pins hclk [concat [all_registers -clock clk_core -clock_pins] $scan_core_in]]

# --------------------------------------------------------------------
# Register bridge between hclk and clk_core
# --------------------------------------------------------------------

# Asynchronous crossing through two-flop synchronizers on the level request
# and acknowledge; payloads are held until the receiving side takes them two
# edges after the synchronized level. Each path is bounded at one period of
# the receiving clock, and hold is not checked across.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Asynchronous crossing, no hold relation between the two clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Acknowledge and held read data back to hclk, bounded at one hclk period.
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# Asynchronous crossing, no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# --------------------------------------------------------------------
# Core reset
# --------------------------------------------------------------------

# rst_n is asynchronous. With scan_mode low it reaches the reset
# synchronizers of both clocks, and no register through the scan bypass
# multiplexer. It is bounded at one clk_core period.
set_max_delay $clk_core_period -from [get_ports rst_n]
# Asynchronous input, no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
