// ====================================================================
// tdec_reg_bank.sv    registers and image access, clk_core side
// ====================================================================

module tdec_reg_bank
  import tdec_pkg::*;
#(
  parameter int RAS_DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,

  // Register bridge
  input  logic                    bridge_request,
  input  logic [12:0]             bridge_address,
  input  logic                    bridge_write,
  input  logic [31:0]             bridge_wdata,
  output logic                    bridge_acknowledge,
  output logic [31:0]             bridge_rdata,
  output logic                    bridge_error,

  // Channel control and status
  output logic [1:0]              enable,
  output logic [1:0][BASE_W-1:0]  base,
  output logic [1:0][DEPTH_W-1:0] depth,
  input  logic [1:0]              idle,
  input  logic [1:0]              synced,
  input  logic [1:0]              fmt_error,
  input  logic [1:0]              walk_error,
  input  logic [1:0]              window_fetch,

  // Image access
  output logic [1:0]              img_req,
  output logic [1:0]              img_write,
  output logic [1:0][WORD_W-1:0]  img_word,
  output logic [1:0][31:0]        img_wdata,
  input  logic [1:0]              img_done,
  input  logic [1:0][31:0]        img_rdata,

  // Record link, for the stall counter
  input  logic                    rec_valid,
  input  logic                    rec_ready
);

  // Register offsets, address bits [5:2]
  localparam logic [3:0] REG_CTRL     = 4'h0;
  localparam logic [3:0] REG_STATUS   = 4'h1;
  localparam logic [3:0] REG_BASE0    = 4'h2;
  localparam logic [3:0] REG_BASE1    = 4'h3;
  localparam logic [3:0] REG_DEPTH0   = 4'h4;
  localparam logic [3:0] REG_DEPTH1   = 4'h5;
  localparam logic [3:0] REG_ERRFMT0  = 4'h6;
  localparam logic [3:0] REG_ERRWALK0 = 4'h7;
  localparam logic [3:0] REG_ERRFMT1  = 4'h8;
  localparam logic [3:0] REG_ERRWALK1 = 4'h9;
  localparam logic [3:0] REG_PARAM    = 4'hA;
  localparam logic [3:0] REG_WINDOWS0 = 4'hB;
  localparam logic [3:0] REG_SPAN0    = 4'hC;
  localparam logic [3:0] REG_WINDOWS1 = 4'hD;
  localparam logic [3:0] REG_SPAN1    = 4'hE;
  localparam logic [3:0] REG_RECSTALL = 4'hF;

  localparam logic [DEPTH_W-1:0] DEPTH_RESET = DEPTH_W'(RAS_DEPTH);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_IMAGE,
    STATE_ACKED
  } state_t;

  state_t               state;
  logic                 request_sync;
  logic                 armed;
  logic                 capture;
  logic                 payload_clk;
  logic [12:0]          address;
  logic                 write;
  logic [31:0]          wdata;
  logic                 register_access;
  logic                 image_access;
  logic                 image_channel;
  logic [3:0]           offset;
  logic                 depth_invalid;
  logic                 register_error;
  logic                 image_error;
  logic                 decode_error;
  logic                 register_write;
  logic                 abandoned;
  logic                 image_done;
  logic [31:0]          read_value;
  logic                 rdata_enable;
  logic                 rdata_clk;
  logic [1:0][15:0]     fmt_count;
  logic [1:0][15:0]     walk_count;
  logic [1:0][31:0]     windows;
  logic [1:0][31:0]     span;
  logic                 record_stall;
  logic                 stall_clear;
  logic                 stall_enable;
  logic                 stall_clk;
  logic [31:0]          stall_count;
  logic                 stall_hold;

  // --------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------

  // Resets to 1 to avoid taking a request that was already high when the
  // core left reset. The core waits to see the request low first. The
  // reset is the synchronous one, so that a core reset cannot raise the
  // request between clock edges and repeat the last access.
  tdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (bridge_request),
    .q     (request_sync)
  );

  assign capture   = (state == STATE_IDLE) & request_sync & armed;
  assign abandoned = armed | !request_sync;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end else if (capture) begin
      armed <= 1'b0;
    end
  end

  // Request payload, taken once per request
  tdec_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    address <= bridge_address;
    write   <= bridge_write;
    wdata   <= bridge_wdata;
  end

  // --------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------

  assign register_access = (state == STATE_DECODE) & address[12];
  assign image_access    = (state == STATE_DECODE) & !address[12];
  assign image_channel   = address[11];
  assign offset          = address[3:0];

  assign depth_invalid = (wdata[DEPTH_W-1:0] == '0) | (wdata[DEPTH_W-1:0] > DEPTH_RESET);

  always_comb begin
    register_error = 1'b0;
    if (write) begin
      case (offset)
        REG_STATUS:     register_error = 1'b1;
        REG_PARAM:      register_error = 1'b1;
        REG_BASE0:      register_error = enable[0];
        REG_BASE1:      register_error = enable[1];
        REG_DEPTH0:     register_error = enable[0] | depth_invalid;
        REG_DEPTH1:     register_error = enable[1] | depth_invalid;
        default:        register_error = 1'b0;
      endcase
    end
  end

  assign image_error    = !idle[image_channel];
  assign decode_error   = address[12] ? register_error : image_error;
  assign register_write = register_access & write & !register_error;

  // Read data
  always_comb begin
    case (offset)
      REG_CTRL:         read_value = {29'd0, stall_hold, enable};
      REG_STATUS:       read_value = {28'd0, synced, idle};
      REG_BASE0:        read_value = {base[0], 13'd0};
      REG_BASE1:        read_value = {base[1], 13'd0};
      REG_DEPTH0:       read_value = {26'd0, depth[0]};
      REG_DEPTH1:       read_value = {26'd0, depth[1]};
      REG_ERRFMT0:      read_value = {16'd0, fmt_count[0]};
      REG_ERRWALK0:     read_value = {16'd0, walk_count[0]};
      REG_ERRFMT1:      read_value = {16'd0, fmt_count[1]};
      REG_ERRWALK1:     read_value = {16'd0, walk_count[1]};
      REG_PARAM:        read_value = 32'(RAS_DEPTH);
      REG_WINDOWS0:     read_value = windows[0];
      REG_SPAN0:        read_value = span[0];
      REG_WINDOWS1:     read_value = windows[1];
      REG_SPAN1:        read_value = span[1];
      REG_RECSTALL:     read_value = stall_count;
      default:          read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------

  assign image_done = img_done[image_channel];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state              <= STATE_IDLE;
      bridge_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (capture) begin
            state <= STATE_DECODE;
          end
        end

        // A request dropped by hresetn gets no acknowledge
        STATE_DECODE: begin
          if (!address[12] & !image_error) begin
            state <= STATE_IMAGE;
          end else if (abandoned) begin
            state <= STATE_IDLE;
          end else begin
            bridge_acknowledge <= 1'b1;
            state              <= STATE_ACKED;
          end
        end

        STATE_IMAGE: begin
          if (image_done & abandoned) begin
            state <= STATE_IDLE;
          end else if (image_done) begin
            bridge_acknowledge <= 1'b1;
            state              <= STATE_ACKED;
          end
        end

        default: begin
          if (!request_sync) begin
            bridge_acknowledge <= 1'b0;
            state              <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Response, held for the hclk side
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      bridge_error <= decode_error;
    end
  end

  assign rdata_enable = !write & (register_access | ((state == STATE_IMAGE) & image_done));

  tdec_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    bridge_rdata <= address[12] ? read_value : img_rdata[image_channel];
  end

  // --------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      enable <= 2'b00;
    end else if (register_write & (offset == REG_CTRL)) begin
      enable <= wdata[1:0];
    end
  end

  // The hold resets asynchronously, so it clears one edge before enable
  // does (interface description, section 8.2).
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stall_hold <= 1'b0;
    end else if (register_write & (offset == REG_CTRL)) begin
      stall_hold <= wdata[2];
    end
  end

  // --------------------------------------------------------------------
  // Record link stalls
  // --------------------------------------------------------------------

  // The stall condition is registered on its way to the counter, so the
  // count lags the link by one cycle. A write clears the counter and wins
  // over a count in the same cycle; the count wraps modulo 2^32.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_stall <= 1'b0;
    end else begin
      record_stall <= rec_valid & !rec_ready;
    end
  end

  assign stall_clear  = register_write & (offset == REG_RECSTALL);
  assign stall_enable = stall_clear | (record_stall & !stall_hold) | !rst_sync_n;

  tdec_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_enable),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!rst_sync_n | stall_clear) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------
  // Per-channel registers and image requests
  // --------------------------------------------------------------------

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    localparam logic [3:0] OFFSET_BASE    = (channel == 0) ? REG_BASE0    : REG_BASE1;
    localparam logic [3:0] OFFSET_DEPTH   = (channel == 0) ? REG_DEPTH0   : REG_DEPTH1;
    localparam logic [3:0] OFFSET_ERRFMT  = (channel == 0) ? REG_ERRFMT0  : REG_ERRFMT1;
    localparam logic [3:0] OFFSET_ERRWALK = (channel == 0) ? REG_ERRWALK0 : REG_ERRWALK1;
    localparam logic [3:0] OFFSET_WINDOWS = (channel == 0) ? REG_WINDOWS0 : REG_WINDOWS1;
    localparam logic [3:0] OFFSET_SPAN    = (channel == 0) ? REG_SPAN0    : REG_SPAN1;

    logic [BASE_W-1:0] base_value;
    logic [15:0] fmt_value;
    logic [15:0] walk_value;
    logic [31:0] windows_value;
    logic [31:0] span_value;
    logic [WORD_W-1:0] word_value;
    logic [31:0] wdata_value;
    logic        base_write;
    logic        base_clk;
    logic        fmt_clear;
    logic        fmt_enable;
    logic        fmt_clk;
    logic        walk_clear;
    logic        walk_enable;
    logic        walk_clk;
    logic        window_clear;
    logic        window_enable;
    logic        window_clk;
    logic        started;
    logic        elapsed_enable;
    logic        elapsed_clk;
    logic [31:0] elapsed;
    logic        image_go;
    logic        image_clk;

    // Image base
    assign base_write = register_write & (offset == OFFSET_BASE);

    tdec_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_write | !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_sync_n) begin
        base_value <= '0;
      end else begin
        base_value <= wdata[31:13];
      end
    end

    // Stack depth
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        depth[channel] <= DEPTH_RESET;
      end else if (register_write & (offset == OFFSET_DEPTH)) begin
        depth[channel] <= wdata[DEPTH_W-1:0];
      end
    end

    // Saturating error counters
    // A write clears the counter and wins over a count in the same cycle.
    assign fmt_clear  = register_write & (offset == OFFSET_ERRFMT);
    assign fmt_enable = fmt_clear | (fmt_error[channel] & (fmt_value != 16'hFFFF)) | !rst_sync_n;

    tdec_clock_gate u_fmt_gate (
      .clk         (clk),
      .enable      (fmt_enable),
      .test_enable (scan_en),
      .gated_clk   (fmt_clk)
    );

    always_ff @(posedge fmt_clk) begin
      if (!rst_sync_n | fmt_clear) begin
        fmt_value <= '0;
      end else begin
        fmt_value <= fmt_value + 16'd1;
      end
    end

    assign walk_clear  = register_write & (offset == OFFSET_ERRWALK);
    assign walk_enable = walk_clear | (walk_error[channel] & (walk_value != 16'hFFFF)) | !rst_sync_n;

    tdec_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_enable),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (!rst_sync_n | walk_clear) begin
        walk_value <= '0;
      end else begin
        walk_value <= walk_value + 16'd1;
      end
    end

    // Window fetches and their span
    assign window_clear  = register_write & ((offset == OFFSET_WINDOWS) | (offset == OFFSET_SPAN));
    assign window_enable = window_clear | window_fetch[channel] | !rst_sync_n;

    tdec_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_enable),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!rst_sync_n | window_clear) begin
        started          <= 1'b0;
        windows_value <= '0;
        span_value    <= '0;
      end else begin
        started          <= 1'b1;
        windows_value <= windows_value + 32'd1;
        span_value    <= started ? elapsed : 32'd0;
      end
    end

    // Cycles since the first fetch
    // Loaded with 1 at the first fetch, it holds the distance to that fetch
    // at every later one.
    assign elapsed_enable = started | window_fetch[channel];

    tdec_clock_gate u_elapsed_gate (
      .clk         (clk),
      .enable      (elapsed_enable),
      .test_enable (scan_en),
      .gated_clk   (elapsed_clk)
    );

    always_ff @(posedge elapsed_clk) begin
      elapsed <= started ? elapsed + 32'd1 : 32'd1;
    end

    // Image request stage
    assign image_go = image_access & (image_channel == 1'(channel)) & idle[channel];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        img_req[channel]   <= 1'b0;
        img_write[channel] <= 1'b0;
      end else begin
        img_req[channel] <= image_go;
        if (image_go) begin
          img_write[channel] <= write;
        end
      end
    end

    tdec_clock_gate u_image_gate (
      .clk         (clk),
      .enable      (image_go),
      .test_enable (scan_en),
      .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
      word_value  <= address[WORD_W-1:0];
      wdata_value <= wdata;
    end

    // Channel outputs
    assign base[channel]       = base_value;
    assign fmt_count[channel]  = fmt_value;
    assign walk_count[channel] = walk_value;
    assign windows[channel]    = windows_value;
    assign span[channel]       = span_value;
    assign img_word[channel]   = word_value;
    assign img_wdata[channel]  = wdata_value;

  end

endmodule
