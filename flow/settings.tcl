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

# The outline fixed at RTL freeze, 4819.42 by 1204.96 um (439 rows), is
# kept, and the utilization check still holds the netlist to it
set outline_rows        439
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

# The read data nets run on met4 beside the grid's straps, where
# extraction reads up to 1.5 times the estimate, so the flow holds them
# to 18 fF against the macro pin's 27.56 fF (pF)
set sram_read_cap_limit 0.018
set tie_reach           12.0
set region_margin       30.0
set region_west         {u_ahb_slave/* u_reg_bank/* u_reset_sync/*}
set region_spine0       {u_ch0/u_walker/*}
set region_spine1       {u_ch1/u_walker/*}
set region_centre0      {u_ch0/u_unpacker/* u_ch0/u_queue/*}
set region_centre1      {u_ch1/u_unpacker/* u_ch1/u_queue/*}
set region_record       {u_record_arbiter/* u_ch0/u_formatter/* u_ch1/u_formatter/*}
set record_pins         rec_*
set record_depth        200.0
set record_overhang     40.0
set pin_layer_h         met3
set pin_layer_v         met2
set pins_west           {clk_core hclk rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_*}
set pins_south_west     {trc0_*}
set pins_south_east     {trc1_*}
set pins_north          {rec_*}
set pin_plan            flow/pin_plan.txt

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
set scan_mode_port      scan_mode
set scan_out_gate_cell  sky130_fd_sc_hd__and2_2
set scan_out_buffer_cell sky130_fd_sc_hd__buf_2
set scan_clock_order    {hclk clk_core}

# A band is walked east and west in strips no taller than this (um), so
# that the registers at a pin are chained to each other and not to
# registers far below them, whose wire would load the port's path
set scan_strip_height   40.0

set async_ports         {rst_n}
set sync_first_names    {*_sync?stage* *async_stage?0?* *sync_stage?0?*}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density       0.60
set place_setup_margin  2.30

# Port budgets hold against the planned clock, so the hold repair of port
# paths is done here, ahead of the setup margin that sees its delay
set place_hold_margin   0.10
set place_seed          1

# Interface cells of every data port stand this far inside the core at
# their pin, each next one at the same pin a row further in (um). The
# slave reads no htrans[0], so that port has no interface cell.
set port_cell_exempt    {clk_core hclk rst_n hresetn scan_en scan_mode scan_in* scan_out* {htrans\[0\]}}
set port_cell_depth     5.0
set port_buffer_cells   {buf_* bufbuf_* clkbuf_* inv_* clkinv_* dlygate* dlymetal* clkdlybuf*}
# An input port whose net reaches any other cell after repair gets a
# buffer again; inverters count as logic at a port for sign-off
set port_repair_cell    sky130_fd_sc_hd__buf_4
set port_repair_passes  {buf_* bufbuf_* clkbuf_* dlygate* dlymetal* clkdlybuf*}
set max_fanout          24
# The global route and the router may put a long net on different
# layers, so repeaters bound what that costs in estimated delay
set max_wire_length     800.0
# Repeater chains into the macros that span more than bus_net_length
# (um), and any other chain over bus_route_length, are built again from
# strong repeaters at bus_wire_length, with a transition margin in
# percent of each limit
set bus_net_length      300.0
set bus_route_length    2000.0
set bus_wire_length     600.0
set bus_slew_margin     0
set bus_repeater_kinds  {buf_* clkbuf_* inv_* clkinv_* clkinvlp_* bufbuf_* bufinv_*}
set bus_barred_cells    {buf_1 buf_2 buf_4 buf_6 inv_1 inv_2 inv_4 inv_6 clkbuf_* clkinv_* clkinvlp_*
                         bufbuf_* bufinv_* dlygate* dlymetal* clkdlybuf* dlyb*}
set bus_inverter_cell   sky130_fd_sc_hd__inv_8
set tie_padding         1
set macro_slew_pins     {addr0* wmask0*}
set macro_slew_pin_count 104
set macro_driver_cell   sky130_fd_sc_hd__buf_2
set macro_driver_gap    2.0

# Before the tree, placement times each clock at a planned mean arrival,
# and each gate's clock pin early by base + step x log2(registers), in ns
# at the slow corner, as measured on the built trunk (tdec specification,
# section 10.3). With both resets held high in mode shift, a trial at
# seed 1 measured 4.400 ns (clk_core), 4.391 ns (hclk, whose root is
# delayed to the trunk's arrival) and a lead of 0.312 + 0.150 x
# log2(registers) ns.
set clock_plan_latency  {clk_core 4.40 hclk 4.39}
set clock_gate_cells    {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
set clock_gate_in       CLK
set clock_gate_out      GCLK
set clock_gate_lead     {0.31 0.15}

# The plan gives every register of a clock one arrival. At the fast
# corner the flops that hresetn resets took their clock up to 0.16 ns
# after the mean on the trees of seeds 1 and 2 (the AHB spare flops),
# and the route stage pads every endpoint within about 0.03 ns of its
# 0.05 ns hold margin, so placement starts the port's hold checks this
# much earlier: port, clock, lead in ns
set reset_hold_lead     {hresetn hclk 0.25}

set max_tie_distance    60.0
set sram_power          0.006
set ir_activity         0.2
set supply_volts        1.8
set ir_limit            3.0

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set spare_prefix        spare_
set spare_tie_cell      sky130_fd_sc_hd__conb_1
set spare_tie_pin       LO

# Kind, cell and count of each group's gates and scan flops. A change of
# a few gates and one or two registers is built from one group, and the
# buffers and the delay cell mend slew, long wires and hold, since a
# change in metal alone can add no cell.
set spare_gates {
  inverter  sky130_fd_sc_hd__inv_2          2
  buffer    sky130_fd_sc_hd__buf_4          2
  nand      sky130_fd_sc_hd__nand2_2        2
  nor       sky130_fd_sc_hd__nor2_2         2
  aoi       sky130_fd_sc_hd__a21oi_2        1
  mux       sky130_fd_sc_hd__mux2_2         1
  xor       sky130_fd_sc_hd__xor2_2         1
  delay     sky130_fd_sc_hd__dlygate4sd3_1  1
}
set spare_flops {
  reset     sky130_fd_sc_hd__sdfrtp_2       2
  set       sky130_fd_sc_hd__sdfstp_2       1
}

# One group for each this many placed cells of a unit, and at least one
# for each unit (tdec specification, section 13.2)
set spare_cells_per_group 800

# Unit, clock and cell names. A cell joins the first unit that matches
# it, so each return stack comes ahead of its walker.
set spare_units {
  ahb       hclk      {u_ahb_slave/*}
  bank      clk_core  {u_reg_bank/* u_reset_sync/*}
  stream0   clk_core  {u_ch0/u_unpacker/* u_ch0/u_queue/*}
  stack0    clk_core  {u_ch0/u_walker/u_stack/*}
  walker0   clk_core  {u_ch0/u_walker/*}
  format0   clk_core  {u_ch0/u_formatter/*}
  stream1   clk_core  {u_ch1/u_unpacker/* u_ch1/u_queue/*}
  stack1    clk_core  {u_ch1/u_walker/u_stack/*}
  walker1   clk_core  {u_ch1/u_walker/*}
  format1   clk_core  {u_ch1/u_formatter/*}
  record    clk_core  {u_record_arbiter/*}
}

# Reset of each clock's spare flops: a port, or the synchronizer register
# whose output becomes the reset past the scan bypass
set spare_resets {
  clk_core  {register u_reset_sync/sync_stage?1?*}
  hclk      {port hresetn}
}

# Free sites are sought this far from a group's spot, and a trunk clock's
# spare flop keeps this far inside the box of its tap part's sinks (um)
set spare_spot_reach    40.0
set spare_box_margin    10.0

# Manhattan reach (um) to the nearest spare gate of each kind and to a
# spare flop of each clock, from every placed cell but the ties or from
# the clock's registers only (tdec specification, section 13.5)
set spare_reach {
  gate      cells      1200.0
  clk_core  cells      1350.0
  hclk      registers  450.0
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_slew_limit    0.6
set clock_trunk_clock   clk_core
set clock_clusters      {channel0 u_ch0/* channel1 u_ch1/*}
set clock_trunk_cell    sky130_fd_sc_hd__clkbuf_16
set clock_entry_offset  10.0
set clock_trunk_step    600.0
set clock_tap_span      800.0
set clock_tap_min_sinks 8

# The tap trees are held well below the flow's skew limit, because their
# skew adds to the spread that remains between the taps
set clock_tap_skew      0.30
set clock_tap_sink_slew 0.22

# The builder bounds the slew at registers but not inside a tree. Behind
# each walker's read gate it had one clkinv_16 drive sixteen others
# (0.61 pF, 0.68 ns at the slow corner), and the stage stopped. The trees
# behind gates are built without the 16-strength cells, whose inputs
# load their driver about twice as much as an 8-strength cell's. Twelve
# loads on a tree cell, which release 1.5 held instead, cost 316 cells.
set clock_gated_barred  {clkinv_16 clkbuf_16}
set clock_tree_fanout   $max_fanout

# A gate can stand at one end of registers spread over 1 mm, so the trees
# behind gates keep their cells at most this far apart (um)
set clock_gate_reach    300.0
set clock_pad_cell      sky130_fd_sc_hd__clkbuf_2
set clock_macro_cell    sky130_fd_sc_hd__clkbuf_4
set clock_pad_gap       0.10
set clock_pad_limit     20

# Where these cells abut a neighbour, the two npc shapes can meet with a
# step under 0.27 um, which breaks npc.2. One site on each side keeps them
# apart in every legalization from the tree on. The list covers each such
# pair among the kit's cells that the technology set-up does not bar.
set npc_padding_cells   {
  sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a21bo_1
  sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__a21boi_1
  sky130_fd_sc_hd__a21boi_2 sky130_fd_sc_hd__a222oi_1
  sky130_fd_sc_hd__a22o_1 sky130_fd_sc_hd__a2bb2o_1
  sky130_fd_sc_hd__a2bb2o_2 sky130_fd_sc_hd__a311oi_1
  sky130_fd_sc_hd__a32oi_1 sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2b_1
  sky130_fd_sc_hd__and2b_2 sky130_fd_sc_hd__and3_1 sky130_fd_sc_hd__and3b_1
  sky130_fd_sc_hd__and4b_1 sky130_fd_sc_hd__and4b_2
  sky130_fd_sc_hd__and4bb_1 sky130_fd_sc_hd__and4bb_2
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__conb_1
  sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2
  sky130_fd_sc_hd__dlrtp_2 sky130_fd_sc_hd__fa_1 sky130_fd_sc_hd__fa_2
  sky130_fd_sc_hd__fa_4 sky130_fd_sc_hd__fah_1 sky130_fd_sc_hd__ha_2
  sky130_fd_sc_hd__maj3_2 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux2_2
  sky130_fd_sc_hd__mux4_1 sky130_fd_sc_hd__nand4bb_1
  sky130_fd_sc_hd__nand4bb_2 sky130_fd_sc_hd__o21ai_0
  sky130_fd_sc_hd__o2bb2a_1 sky130_fd_sc_hd__o2bb2a_2
  sky130_fd_sc_hd__o32ai_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__sdfsbp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__sdfstp_4 sky130_fd_sc_hd__xnor3_1
  sky130_fd_sc_hd__xnor3_2 sky130_fd_sc_hd__xnor3_4 sky130_fd_sc_hd__xor3_1
  sky130_fd_sc_hd__xor3_2 sky130_fd_sc_hd__xor3_4
}
set cts_setup_margin    1.70
set cts_hold_margin     0.10
set clock_delayed       hclk
set clock_delay_cell    sky130_fd_sc_hd__clkbuf_2

# Placement estimates overstate the long clk_core trunk, so hclk stops
# short of it here and meets it on extracted wires
set clock_delay_gap     0.50
set clock_delay_limit   24
set clock_delay_offset  10.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_threads       8
set layer_adjustments   {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set long_net_length     300.0
set long_net_layers     met3-met4
set route_setup_margin  0.60
set route_hold_margin   0.05
set route_hold_barred   {*/*__dlygate* */*__dlymetal* */*__clkdlybuf*}
set route_start_slack   -0.20
set route_iterations    64
set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30

# ------------------------------------------------------------------
# Final
# ------------------------------------------------------------------

set fill_cells          {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

set eco_setup_margin    0.05
set eco_hold_margin     0.05
set eco_antenna_rounds  3
set eco_spef_slow       ss_100C_1v60
set eco_spef_fast       ff_n40C_1v95

# ------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------

set eco_name_prefix     eco_
set eco_place_rounds    40

# A leaf of a copied cone pulls its cell at a quarter of a net's weight,
# so that the cone gathers at the registers it feeds. At full weight the
# cells spread along the channels between the macros, and the router
# moved more clock wires there to make room.
set eco_leaf_weight     0.25

# Pins left out when a new register's data cone is traced back to ports
set eco_scan_clock_pins {CLK CLK_N SCD SCE}

# New port paths are short and are timed on estimates until sign-off
# extracts them, so hold repair keeps twice the timing ECO's margin (ns)
set eco_patch_hold_margin 0.10

# New logic is repaired on the placement estimate, as placement repairs
# the base, so setup repair keeps the placement stage's margin (ns,
# specification section 10.3). Repair sizes and buffers new cells only.
set eco_patch_setup_margin $place_setup_margin

# Transition and capacitance margin of the repair (%), since routed nets
# of the first ECO layout came out up to 4% over their placement estimate
set eco_slew_margin     20

# A new sink joins a clock net within this reach (um), chosen from this
# many trials, and keeps this far (ns) inside the base arrival range
set eco_clock_reach     150.0
set eco_clock_trials    6
set eco_clock_guard     0.05

# ------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------

# The changed nets route on met1 to met3 only, so that met4, met5 and
# their vias stay the base layout's masks
set metal_eco_threads     4
set metal_eco_layers      met1-met3
set metal_eco_iterations  64
