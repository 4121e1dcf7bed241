# ------------------------------------------------------------------
# tdec.toml    sign-off configuration of the tdec block
# ------------------------------------------------------------------

include = "signoff/tdec.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/1_2_yosys.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# CLK_CORE_PERIOD is the grade's clk_core period, which the constraints
# and the build read from here
[[mode]]
name = "func"
sdc  = ["constraints/tdec_func.sdc"]
vars = { CLK_CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_macro_model.sv"]

# ------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the hclk tree to the clk_core tree"

[[allow]]
what   = "unread_input"
names  = ["htrans"]
reason = "htrans[0] tells SEQ from NONSEQ, and every transfer is served alike"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.bridge_request", "u_reg_bank.bridge_acknowledge"]
reason = "level request and acknowledge of the four-phase register bridge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "core reset, asserted asynchronously and released through two-flop synchronizers in both domains"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata"]
reason = "request payload, held while the request is high and taken once on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.bridge_rdata", "u_reg_bank.bridge_error"]
reason = "response payload, held while the acknowledge is high and taken on the synchronized acknowledge's rising edge"

# ------------------------------------------------------------------
# Timing cases
# ------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_ch*/u_sram*/u_macro/addr0", "u_ch*/u_sram*/u_macro/wmask0"]
reason = "the macro's typical view sets 0.04 ns on these pins, which no cell of the kit reaches; the run-time macro view drops that limit, each pin has its own driver placed against it, and the project's macro-pin slew check holds every such pin to 0.17 ns at every corner and mode"

# ------------------------------------------------------------------
# Mutants of the record link's stall counter
# ------------------------------------------------------------------

# Each patch applies to the sign-off's copy of rtl/, and the bench
# builds from it, so no build step is needed

[[fault]]
name  = "stall_on_ready"
patch = "tests/cases/recstall/mutants/stall_on_ready.patch"
fails = "bench"

[[fault]]
name  = "write_no_clear"
patch = "tests/cases/recstall/mutants/write_no_clear.patch"
fails = "bench"

[[fault]]
name  = "increment_lost"
patch = "tests/cases/recstall/mutants/increment_lost.patch"
fails = "bench"

[[fault]]
name  = "wrong_offset"
patch = "tests/cases/recstall/mutants/wrong_offset.patch"
fails = "bench"

[[fault]]
name  = "count_in_reset"
patch = "tests/cases/recstall/mutants/count_in_reset.patch"
fails = "bench"

[[fault]]
name  = "write_loses"
patch = "tests/cases/recstall/mutants/write_loses.patch"
fails = "bench"

[[fault]]
name  = "enabled_only"
patch = "tests/cases/recstall/mutants/enabled_only.patch"
fails = "bench"

# ------------------------------------------------------------------
# Mutants of the stall count hold
# ------------------------------------------------------------------

[[fault]]
name  = "hold_ignored"
patch = "tests/cases/hold/mutants/hold_ignored.patch"
fails = "bench"

[[fault]]
name  = "hold_blocks_clear"
patch = "tests/cases/hold/mutants/hold_blocks_clear.patch"
fails = "bench"

[[fault]]
name  = "wrong_data_bit"
patch = "tests/cases/hold/mutants/wrong_data_bit.patch"
fails = "bench"

[[fault]]
name  = "any_register_write"
patch = "tests/cases/hold/mutants/any_register_write.patch"
fails = "bench"

[[fault]]
name  = "read_wrong_bit"
patch = "tests/cases/hold/mutants/read_wrong_bit.patch"
fails = "bench"

[[fault]]
name  = "hold_inverted"
patch = "tests/cases/hold/mutants/hold_inverted.patch"
fails = "bench"

[[fault]]
name  = "no_reset"
patch = "tests/cases/hold/mutants/no_reset.patch"
fails = "bench"

[[fault]]
name  = "ahb_reset_net"
patch = "tests/cases/hold/mutants/ahb_reset_net.patch"
fails = "bench"

# ------------------------------------------------------------------
# Reset overlap and record base
# ------------------------------------------------------------------

[[fault]]
name  = "slave_reset_on_hresetn"
patch = "tests/cases/reset_overlap/mutants/slave_reset_on_hresetn.patch"
fails = "bench"

[[fault]]
name  = "base_at_push"
patch = "tests/cases/record_base/mutants/base_at_push.patch"
fails = "bench"
