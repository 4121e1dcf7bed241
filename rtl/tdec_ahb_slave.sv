// ====================================================================
// tdec_ahb_slave.sv    AHB-Lite slave, hclk side of the register bridge
// ====================================================================

module tdec_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Register bridge
  input  logic        core_reset_n,
  output logic        bridge_request,
  output logic [12:0] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCEPT,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_up_sync;
  logic [1:0]  core_up_delay;
  logic        core_ready;
  logic        start;
  logic        bad_format;
  logic        unmapped;
  logic        reject;
  logic        complete;
  logic        address_clk;
  logic        wdata_enable;
  logic        wdata_clk;
  logic        rdata_enable;
  logic        rdata_clk;

  // --------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------

  // Reset to 1 so that, after hresetn, the core is taken as busy until
  // its real acknowledge has been seen.
  tdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_acknowledge),
    .q     (acknowledge_sync)
  );

  // The slave's view of the core reset: a two-flop synchronizer of rst_n
  // and a two-cycle hold-off. hresetn does not reset them, so that a core
  // reset that overlaps an AHB reset is seen after the AHB reset ends in
  // either order of release. The core is taken as up from the fourth
  // hclk edge after the first edge that samples rst_n high.
  tdec_sync #(
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_up_sync)
  );

  always_ff @(posedge hclk) begin
    core_up_delay <= {core_up_delay[0], core_up_sync};
  end

  assign core_ready = core_up_sync & core_up_delay[0] & core_up_delay[1];

  // --------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------

  assign start      = (state == STATE_IDLE) & hsel & hready & htrans[1];
  assign bad_format = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  // Every offset from 0x4000 to 0x403C names a register
  assign unmapped   = haddr[15] | (haddr[14] & (haddr[13:6] != 8'd0));
  assign reject     = bad_format | unmapped | !core_ready;

  assign complete = (state == STATE_WAIT) & acknowledge_sync & core_ready;

  // --------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state          <= STATE_IDLE;
      hreadyout      <= 1'b1;
      hresp          <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hreadyout <= !start;
          hresp     <= start & reject;
          if (start & reject) begin
            state <= STATE_ERROR;
          end else if (start) begin
            state <= STATE_ACCEPT;
          end
        end

        STATE_ACCEPT: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (!acknowledge_sync) begin
            bridge_request <= 1'b1;
            state          <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (!core_ready) begin
            bridge_request <= 1'b0;
            hresp          <= 1'b1;
            state          <= STATE_ERROR;
          end else if (acknowledge_sync & bridge_error) begin
            bridge_request <= 1'b0;
            hresp          <= 1'b1;
            state          <= STATE_ERROR;
          end else if (acknowledge_sync) begin
            bridge_request <= 1'b0;
            hreadyout      <= 1'b1;
            state          <= STATE_IDLE;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          state     <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------
  // Request payload
  // --------------------------------------------------------------------

  tdec_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_address <= haddr[14:2];
    bridge_write   <= hwrite;
  end

  // Write data is taken in every accept cycle, since the master holds it
  // through the wait states.
  assign wdata_enable = (state == STATE_ACCEPT) & bridge_write;

  tdec_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bridge_wdata <= hwdata;
  end

  // --------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------

  assign rdata_enable = complete & !bridge_write;

  tdec_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= bridge_rdata;
    end
  end

endmodule
