# ====================================================================
# joins.txt    spare pins and moved base pins of the stall count hold
# ====================================================================
#
# Each line puts one pin on a net: an existing net of release 1.6's
# routed layout, or a new one (prefix stallhold_). Names are those of
# the layout's DEF. Every other pin stays where it is.

# Hold register: spare_bank_1_reset_1 keeps its clock, reset and chain.
# The mux holds it unless CTRL is written (_0560_ is the active-low
# CTRL write strobe that bits [1:0] take).
spare_bank_1_mux_1        A0   u_reg_bank/wdata\[2\]
spare_bank_1_mux_1        A1   spare_bank_1_reset_1_scan_q
spare_bank_1_mux_1        S    u_reg_bank/_0560_
spare_bank_1_mux_1        X    stallhold_next
spare_bank_1_reset_1      D    stallhold_next

# Stall term of the counter's clock gate: record_stall and not held
spare_bank_1_inverter_1   A    u_reg_bank/record_stall
spare_bank_1_inverter_1   Y    stallhold_stall_n
spare_bank_1_nor_1        A    spare_bank_1_reset_1_scan_q
spare_bank_1_nor_1        B    stallhold_stall_n
spare_bank_1_nor_1        Y    stallhold_stall
u_reg_bank/u_stall_gate/_02_  B  stallhold_stall

# Read of CTRL: address[12] with offset 0 (_0088_ is offset bits 3, 1
# and 0 low, _0195_ is address[12] with bit 3 low), and bit 2 of the
# read data into the bridge register. The second inverter's input lies
# under the tie net's met1, which still serves the unused spares, so the
# second nand inverts instead.
spare_bank_1_nand_1       A    u_reg_bank/_0088_
spare_bank_1_nand_1       B    u_reg_bank/_0195_
spare_bank_1_nand_1       Y    stallhold_read_n
spare_bank_1_nor_2        A    stallhold_read_n
spare_bank_1_nor_2        B    u_reg_bank/address\[2\]
spare_bank_1_nor_2        Y    stallhold_read
spare_bank_1_aoi_1        A1   spare_bank_1_reset_1_scan_q
spare_bank_1_aoi_1        A2   stallhold_read
spare_bank_1_aoi_1        B1   u_reg_bank/_0354_
spare_bank_1_aoi_1        Y    stallhold_rdata_n
spare_bank_1_nand_2       A    stallhold_rdata_n
spare_bank_1_nand_2       B    stallhold_rdata_n
spare_bank_1_nand_2       Y    stallhold_rdata
u_reg_bank/bridge_rdata\[2\]$_DFF_P_  D  stallhold_rdata
