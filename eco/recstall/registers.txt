# Registers whose next state the recstall patch changes, by instance name
# in the flattened netlists. New registers are found by name and need no
# line here.

# Read data gains RECSTALL at offset 0xF
u_reg_bank/bridge_rdata*

# 0x403C is no longer unmapped, which changes the ERROR decision
u_ahb_slave/state*
u_ahb_slave/hresp*
