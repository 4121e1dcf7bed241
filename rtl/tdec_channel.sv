// ====================================================================
// tdec_channel.sv    one decode channel with its image memory
// ====================================================================

module tdec_channel
  import tdec_pkg::*;
#(
  parameter int RAS_DEPTH = 32,
  parameter int CHANNEL   = 0
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                rst_async_n,
  input  logic                scan_en,

  input  logic                trc_valid,
  output logic                trc_ready,
  input  logic [31:0]         trc_data,
  input  logic                trc_sync,

  input  logic                enable,
  input  logic [BASE_W-1:0]   base,
  input  logic [DEPTH_W-1:0]  depth,
  output logic                idle,
  output logic                synced,
  output logic                fmt_error,
  output logic                walk_error,
  output logic                window_fetch,

  input  logic                img_req,
  input  logic                img_write,
  input  logic [WORD_W-1:0]   img_word,
  input  logic [31:0]         img_wdata,
  output logic                img_done,
  output logic [31:0]         img_rdata,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [RECORD_W-1:0] rec_data
);

  // ==================================================================
  // Unpacker and packet queue
  // ==================================================================

  logic               entry_valid;
  logic               entry_ready;
  logic [ENTRY_W-1:0] entry;
  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_pop;

  tdec_unpacker u_unpacker (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .rst_async_n (rst_async_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .base        (base),
    .trc_valid   (trc_valid),
    .trc_ready   (trc_ready),
    .trc_data    (trc_data),
    .trc_sync    (trc_sync),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry       (entry),
    .fmt_error   (fmt_error)
  );

  tdec_packet_queue u_queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .push_valid (entry_valid),
    .push_ready (entry_ready),
    .push_entry (entry),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  // ==================================================================
  // Walker
  // ==================================================================

  logic [3:0]             mem_read;
  logic [3:0][ROW_W-1:0]  mem_row;
  logic [3:0][31:0]       mem_dout;
  logic                   block_valid;
  logic                   block_ready;
  logic [2:0]             block_cause;
  logic [COUNT_W-1:0]     block_count;
  logic [OFFSET_W-1:0]    block_start;
  logic [OFFSET_W-1:0]    block_end;
  logic                   walker_idle;

  tdec_walker #(
    .RAS_DEPTH (RAS_DEPTH)
  ) u_walker (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .depth        (depth),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_pop     (head_pop),
    .mem_read     (mem_read),
    .mem_row      (mem_row),
    .mem_dout     (mem_dout),
    .rec_valid    (block_valid),
    .rec_ready    (block_ready),
    .rec_cause    (block_cause),
    .rec_count    (block_count),
    .rec_start    (block_start),
    .rec_end      (block_end),
    .idle         (walker_idle),
    .synced       (synced),
    .walk_error   (walk_error),
    .window_fetch (window_fetch)
  );

  assign idle = walker_idle && !enable;

  // ==================================================================
  // Formatter
  // ==================================================================

  tdec_formatter #(
    .CHANNEL (CHANNEL)
  ) u_formatter (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .base       (base),
    .in_valid   (block_valid),
    .in_ready   (block_ready),
    .in_cause   (block_cause),
    .in_count   (block_count),
    .in_start   (block_start),
    .in_end     (block_end),
    .out_valid  (rec_valid),
    .out_ready  (rec_ready),
    .out_data   (rec_data)
  );

  // ==================================================================
  // Image memory
  // ==================================================================

  // Macro k holds the words whose address bits [1:0] equal k. The
  // image path is served only while the walker is idle, so the pins
  // are shared without arbitration.
  logic [3:0]             image_select;
  logic [3:0]             macro_csb;
  logic [3:0]             macro_web;
  logic [3:0][ROW_W-1:0]  macro_addr;

  for (genvar k = 0; k < 4; k++) begin : g_macro
    assign image_select[k] = img_req && img_word[1:0] == k;
    assign macro_csb[k]    = !(mem_read[k] || image_select[k]);
    assign macro_web[k]    = !(image_select[k] && img_write);
    assign macro_addr[k]   = img_req ? img_word[WORD_W-1:2] : mem_row[k];
  end

  tdec_sram u_sram0 (
    .clk   (clk),
    .csb   (macro_csb[0]),
    .web   (macro_web[0]),
    .wmask (4'hF),
    .addr  (macro_addr[0]),
    .din   (img_wdata),
    .dout  (mem_dout[0])
  );

  tdec_sram u_sram1 (
    .clk   (clk),
    .csb   (macro_csb[1]),
    .web   (macro_web[1]),
    .wmask (4'hF),
    .addr  (macro_addr[1]),
    .din   (img_wdata),
    .dout  (mem_dout[1])
  );

  tdec_sram u_sram2 (
    .clk   (clk),
    .csb   (macro_csb[2]),
    .web   (macro_web[2]),
    .wmask (4'hF),
    .addr  (macro_addr[2]),
    .din   (img_wdata),
    .dout  (mem_dout[2])
  );

  tdec_sram u_sram3 (
    .clk   (clk),
    .csb   (macro_csb[3]),
    .web   (macro_web[3]),
    .wmask (4'hF),
    .addr  (macro_addr[3]),
    .din   (img_wdata),
    .dout  (mem_dout[3])
  );

  // Image access completion. Read data leaves the macro after the
  // falling edge of the cycle that follows the request.
  logic       read_pending;
  logic [1:0] read_macro;
  logic       rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pending <= 1'b0;
      img_done     <= 1'b0;
    end else begin
      read_pending <= img_req && !img_write;
      img_done     <= (img_req && img_write) || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (img_req) begin
      read_macro <= img_word[1:0];
    end
  end

  tdec_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    img_rdata <= mem_dout[read_macro];
  end

endmodule
