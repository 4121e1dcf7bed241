// ====================================================================
// tdec.sv    dual-channel branch-trace decoder, top level
// ====================================================================

module tdec
  import tdec_pkg::*;
#(
  parameter int RAS_DEPTH = 48
) (
  input  logic                clk_core,
  // The core reset is also synchronized as data into hclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                hclk,
  input  logic                hresetn,

  // Trace ingress
  input  logic                trc0_valid,
  output logic                trc0_ready,
  input  logic [31:0]         trc0_data,
  input  logic                trc0_sync,
  input  logic                trc1_valid,
  output logic                trc1_ready,
  input  logic [31:0]         trc1_data,
  input  logic                trc1_sync,

  // Records
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [RECORD_W-1:0] rec_data,

  // AHB-Lite
  input  logic                hsel,
  input  logic [15:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  // Scan
  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  logic                     rst_async_n;
  logic                     rst_sync_n;

  logic                     bridge_request;
  logic [12:0]              bridge_address;
  logic                     bridge_write;
  logic [31:0]              bridge_wdata;
  logic                     bridge_acknowledge;
  logic [31:0]              bridge_rdata;
  logic                     bridge_error;

  logic [1:0]               enable;
  logic [1:0][BASE_W-1:0]   base;
  logic [1:0][DEPTH_W-1:0]  depth;
  logic [1:0]               idle;
  logic [1:0]               synced;
  logic [1:0]               fmt_error;
  logic [1:0]               walk_error;
  logic [1:0]               window_fetch;
  logic [1:0]               img_req;
  logic [1:0]               img_write;
  logic [1:0][WORD_W-1:0]   img_word;
  logic [1:0][31:0]         img_wdata;
  logic [1:0]               img_done;
  logic [1:0][31:0]         img_rdata;

  logic [1:0]               record_valid;
  logic [1:0]               record_ready;
  logic [1:0][RECORD_W-1:0] record_data;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------

  tdec_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  // --------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------

  tdec_channel #(
    .RAS_DEPTH (RAS_DEPTH),
    .CHANNEL   (0)
  ) u_ch0 (
    .clk          (clk_core),
    .rst_sync_n   (rst_sync_n),
    .rst_async_n  (rst_async_n),
    .scan_en      (scan_en),
    .trc_valid    (trc0_valid),
    .trc_ready    (trc0_ready),
    .trc_data     (trc0_data),
    .trc_sync     (trc0_sync),
    .enable       (enable[0]),
    .base         (base[0]),
    .depth        (depth[0]),
    .idle         (idle[0]),
    .synced       (synced[0]),
    .fmt_error    (fmt_error[0]),
    .walk_error   (walk_error[0]),
    .window_fetch (window_fetch[0]),
    .img_req      (img_req[0]),
    .img_write    (img_write[0]),
    .img_word     (img_word[0]),
    .img_wdata    (img_wdata[0]),
    .img_done     (img_done[0]),
    .img_rdata    (img_rdata[0]),
    .rec_valid    (record_valid[0]),
    .rec_ready    (record_ready[0]),
    .rec_data     (record_data[0])
  );

  tdec_channel #(
    .RAS_DEPTH (RAS_DEPTH),
    .CHANNEL   (1)
  ) u_ch1 (
    .clk          (clk_core),
    .rst_sync_n   (rst_sync_n),
    .rst_async_n  (rst_async_n),
    .scan_en      (scan_en),
    .trc_valid    (trc1_valid),
    .trc_ready    (trc1_ready),
    .trc_data     (trc1_data),
    .trc_sync     (trc1_sync),
    .enable       (enable[1]),
    .base         (base[1]),
    .depth        (depth[1]),
    .idle         (idle[1]),
    .synced       (synced[1]),
    .fmt_error    (fmt_error[1]),
    .walk_error   (walk_error[1]),
    .window_fetch (window_fetch[1]),
    .img_req      (img_req[1]),
    .img_write    (img_write[1]),
    .img_word     (img_word[1]),
    .img_wdata    (img_wdata[1]),
    .img_done     (img_done[1]),
    .img_rdata    (img_rdata[1]),
    .rec_valid    (record_valid[1]),
    .rec_ready    (record_ready[1]),
    .rec_data     (record_data[1])
  );

  // --------------------------------------------------------------------
  // Record link
  // --------------------------------------------------------------------

  tdec_record_arbiter u_record_arbiter (
    .clk           (clk_core),
    .rst_sync_n    (rst_sync_n),
    .rst_async_n   (rst_async_n),
    .scan_en       (scan_en),
    .channel_valid (record_valid),
    .channel_ready (record_ready),
    .channel_data  (record_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

  // --------------------------------------------------------------------
  // Register bridge
  // --------------------------------------------------------------------

  tdec_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .core_reset_n       (rst_n),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error)
  );

  tdec_reg_bank #(
    .RAS_DEPTH (RAS_DEPTH)
  ) u_reg_bank (
    .clk                (clk_core),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .enable             (enable),
    .base               (base),
    .depth              (depth),
    .idle               (idle),
    .synced             (synced),
    .fmt_error          (fmt_error),
    .walk_error         (walk_error),
    .window_fetch       (window_fetch),
    .img_req            (img_req),
    .img_write          (img_write),
    .img_word           (img_word),
    .img_wdata          (img_wdata),
    .img_done           (img_done),
    .img_rdata          (img_rdata),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready)
  );

endmodule
