# ------------------------------------------------------------------
# tdec100.limits.toml    trace decoder sign-off limits, 100 MHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 36000

# ------------------------------------------------------------------
# Timing, mode func
# ------------------------------------------------------------------

# clk_core at 100 MHz. The port budgets are the neighbouring blocks'
# own delays, so they stay those of the 75 MHz grade.

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name      = ["trc0_*", "trc1_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Timing, mode shift
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# ------------------------------------------------------------------
# Power, layers and goals
# ------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_window_cycles"
max    = 3.0

# Outline fixed at RTL freeze: 4819.42 by 1204.96 um
[[goal]]
figure = "die_area_um2"
min    = 5807100.0
max    = 5807300.0
