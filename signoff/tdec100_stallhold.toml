# ------------------------------------------------------------------
# tdec100_stallhold.toml    the stallhold ECO's function at 100 MHz
# ------------------------------------------------------------------

# Release 1.7's function (release 1.6's RTL and bench with the stallhold
# patches) with clk_core at 10.0 ns in mode func, for the checks that
# need only the sources: lock, design, bench and faults. The 100 MHz
# grade has no layout yet, so this file names none; its modes, macros,
# structure, crossings and faults are those of tdec_stallhold.toml.

include  = "signoff/tdec100.limits.toml"
name     = "tdec100-stallhold"
design   = "eco/stallhold/design100.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# CLK_CORE_PERIOD is the grade's clk_core period, which the constraints
# read from here
[[mode]]
name = "func"
sdc  = ["constraints/tdec_func.sdc"]
vars = { CLK_CORE_PERIOD = "10.0" }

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
# Mutants of the stall count hold
# ------------------------------------------------------------------

# Each patch applies on top of the ECO's patches, so the build step
# patches the copies again

[[fault]]
name  = "hold_ignored"
build = "make eco-sources ECO=stallhold ECO_MUTANT=hold_ignored"
fails = "bench"

[[fault]]
name  = "hold_blocks_clear"
build = "make eco-sources ECO=stallhold ECO_MUTANT=hold_blocks_clear"
fails = "bench"

[[fault]]
name  = "wrong_data_bit"
build = "make eco-sources ECO=stallhold ECO_MUTANT=wrong_data_bit"
fails = "bench"

[[fault]]
name  = "any_register_write"
build = "make eco-sources ECO=stallhold ECO_MUTANT=any_register_write"
fails = "bench"

[[fault]]
name  = "read_wrong_bit"
build = "make eco-sources ECO=stallhold ECO_MUTANT=read_wrong_bit"
fails = "bench"

[[fault]]
name  = "hold_inverted"
build = "make eco-sources ECO=stallhold ECO_MUTANT=hold_inverted"
fails = "bench"

[[fault]]
name  = "no_reset"
build = "make eco-sources ECO=stallhold ECO_MUTANT=no_reset"
fails = "bench"

[[fault]]
name  = "ahb_reset_net"
build = "make eco-sources ECO=stallhold ECO_MUTANT=ahb_reset_net"
fails = "bench"
