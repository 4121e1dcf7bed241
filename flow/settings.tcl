# ==================================================================
# settings.tcl    layout settings by stage
# ==================================================================

# ------------------------------------------------------------------
# Common
# ------------------------------------------------------------------

set design              tdec
set threads             4
set site                unithd
set sram_cell           sky130_sram_2kbyte_1rw1r_32x512_8
set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell            sky130_fd_sc_hd__conb_1
set power_net           VDD
set ground_net          VSS
set signal_layers       met1-met4
set sram_port1_inputs   {clk1 csb1 addr1*}
set scan_flop_pattern   {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$}
set scan_twin_prefix    sky130_fd_sc_hd__s

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set utilization         45.0
set aspect_ratio        4.0
set core_margin_x       5.52
set core_margin_y       5.44
set tap_distance        14.0
set tap_reach           15.0
set macro_halo          4.0
set macro_edge_space    20.0
set west_column         300.0
set column_gap          60.0
set min_spine           120.0
set sram_grid           6.9
set sram_top_offset     {0.8 1.5}
set sram_slots          {0 NW 1 NE 2 SW 3 SE}
set sram_orient         {NW FN NE N SW S SE FS}
set sram_port0_pins     {clk0 csb0 web0 wmask0* addr0* din0* dout0*}
set tie_reach           12.0
set region_margin       30.0
set region_west         {u_ahb_slave/* u_reg_bank/* u_reset_sync/*}
set region_spine0       {u_ch0/u_walker/*}
set region_spine1       {u_ch1/u_walker/*}
set region_centre0      {u_ch0/u_unpacker/* u_ch0/u_queue/* u_ch0/u_formatter/*}
set region_centre1      {u_ch1/u_unpacker/* u_ch1/u_queue/* u_ch1/u_formatter/*}
set pin_layer_h         met3
set pin_layer_v         met2
set pins_west           {clk_core hclk rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_*}
set pins_south_west     {trc0_*}
set pins_south_east     {trc1_*}
set pins_north          {rec_*}
set pin_corner_space    30.0
set pin_spacing         4.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width          0.48
set strap4_width        1.6
set strap4_pitch        54.4
set strap4_offset       27.2
set strap5_width        3.2
set strap5_pitch        27.2
set strap5_offset       13.6
set sram_grid_halo      2.0
set sram_supply_pins    {vccd1 vssd1}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chains         8
set scan_balance        1.0
set lockup_cell         sky130_fd_sc_hd__dlxtn_2
set scan_clock_order    {hclk clk_core}
set async_ports         {rst_n}
set sync_first_names    {*_sync?stage* *async_stage?0?* *sync_stage?0?*}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.60
set place_seed          1
set max_fanout          24
set tie_padding         1
set max_tie_distance    60.0
set sram_power          0.006
set ir_activity         0.2
set supply_volts        1.8
set ir_limit            3.0
