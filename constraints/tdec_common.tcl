# ====================================================================
# tdec_common.tcl    margins, derates and port environment
# ====================================================================

# --------------------------------------------------------------------
# Clock margins
# --------------------------------------------------------------------

set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core hclk}]

# --------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The image macros have a typical timing view only, so they carry twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------
# Transition limits
# --------------------------------------------------------------------

set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [get_clocks {clk_core hclk}]

# The macro address and write-mask pins (addr0, wmask0) carry 0.04 ns in the
# macro's Liberty, which no cell reaches. The run-time macro view that the
# technology set-up writes drops that limit, and the timer takes no pin in
# set_max_transition, so the project's macro-pin slew check holds each of
# these pins to 0.17 ns, what a buf_2 placed against the pin reaches at the
# slow corner, at every corner and mode.
