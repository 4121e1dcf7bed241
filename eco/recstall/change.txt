# ====================================================================
# change.txt    the recstall change as a netlist change on the release
#               1.1 layout, applied by the ECO stage (flow/eco_plan.py)
# ====================================================================
#
# The new registers, the clock gate and the counter's own logic are not
# listed here: the stage takes them from the patched synthesis, and
# reuses every base net that already computes one of their inputs. This
# file joins the changed registers where the old and new functions
# part. Signals: net:NAME is a base net, d:REGISTER the base net on a
# register's data pin, q:REGISTER a register's output, pin:REGISTER/PIN
# that register pin, which the cell's output takes over; a plain name is
# a net of this change. Base names are those of the release 1.1 layout.

# --------------------------------------------------------------------
# AHB-Lite slave: 0x403C is no longer unmapped
# --------------------------------------------------------------------

# In the base, _066_ (nand4 of haddr[5:2]) is the offset-0xF term of
# unmapped, and _067_ (nand3) joins it with the two halves of the test
# haddr[13:6] != 0. Without the term, the nand3 becomes a nand2 of the
# same two halves, which drives the same net. state and hresp keep
# every other cell of their next state.
remove u_ahb_slave/_066_
remove u_ahb_slave/_067_
cell unmapped sky130_fd_sc_hd__nand2_1 A=net:u_ahb_slave/_027_ B=net:u_ahb_slave/_028_ Y=net:u_ahb_slave/_030_

# --------------------------------------------------------------------
# Register bank: the count at offset 0xF of the read data
# --------------------------------------------------------------------

# The base read mux gives 0 at offset 0xF (read_value's default), and
# bridge_rdata takes the read mux where address[12] is set. So each bit's
# new next state is the base one, or the count bit where address[12] is
# set and the offset is 0xF.
cell offset sky130_fd_sc_hd__and4_1 A=q:u_reg_bank/address[0] B=q:u_reg_bank/address[1] C=q:u_reg_bank/address[2] D=q:u_reg_bank/address[3] X=offset_f
cell read sky130_fd_sc_hd__and2_1 A=offset_f B=q:u_reg_bank/address[12] X=read_stall
cell rdata{i} sky130_fd_sc_hd__a21o_1 A1=read_stall A2=q:u_reg_bank/stall_count[{i}] B1=d:u_reg_bank/bridge_rdata[{i}] X=pin:u_reg_bank/bridge_rdata[{i}]/D for i in 0..31
