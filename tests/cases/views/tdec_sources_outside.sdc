# ==================================================================
# tdec_sources_outside.sdc    constraints that the SDC check must fail
# ==================================================================

# The port budgets come from procedures in a file outside the hand-off.

create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name hclk     -period 20.000 [get_ports hclk]

source port_budgets.tcl
set core [at_mean_arrival clk_core]
set ahb  [at_mean_arrival hclk]

set_input_delay  {*}$core -max 5.3 [get_ports {trc0_valid trc0_sync trc0_data[*] trc1_valid trc1_sync trc1_data[*] rec_ready}]
set_output_delay {*}$core -max 6.0 [get_ports {trc0_ready trc1_ready rec_valid rec_data[*]}]
set_input_delay  {*}$ahb -max 10.0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$ahb -max 10.0 [get_ports {hreadyout hresp hrdata[*]}]
