# ==================================================================
# reset_race_sdf.tcl    cell delays of a netlist at one corner
# ==================================================================

foreach lib $::env(RACE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RACE_NETLIST)
link_design tdec

# ------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------

# The data inputs take the drivers of the functional constraints. The
# clock ports get none, because the netlist has no clock tree yet: a
# port driver would then drive every register pin of its clock and give
# each clock an insertion delay and slew of several nanoseconds.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core hclk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------

write_sdf -divider / -digits 4 $::env(RACE_SDF)
