// ====================================================================
// tdec_record_arbiter.sv    round-robin merge of the record links
// ====================================================================

module tdec_record_arbiter
  import tdec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     rst_async_n,
  input  logic                     scan_en,

  // Channel records
  input  logic [1:0]               channel_valid,
  output logic [1:0]               channel_ready,
  input  logic [1:0][RECORD_W-1:0] channel_data,

  // Record link
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [RECORD_W-1:0]      rec_data
);

  logic       last_channel;
  logic [1:0] grant;
  logic       room;
  logic       load;
  logic       data_clk;

  // Turn order
  always_comb begin
    if (&channel_valid) begin
      grant = last_channel ? 2'b01 : 2'b10;
    end else begin
      grant = channel_valid;
    end
  end

  assign room          = !rec_valid | rec_ready;
  assign load          = |channel_valid & room;
  assign channel_ready = grant & {2{room}};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_channel <= 1'b1;
    end else if (load) begin
      last_channel <= grant[1];
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      rec_valid <= 1'b0;
    end else if (room) begin
      rec_valid <= |channel_valid;
    end
  end

  tdec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rec_data <= grant[1] ? channel_data[1] : channel_data[0];
  end

endmodule
