// ====================================================================
// tdec_formatter.sv    block record formatting and record FIFO
// ====================================================================

module tdec_formatter
  import tdec_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,
  input  logic [BASE_W-1:0]   base,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [2:0]          in_cause,
  input  logic [COUNT_W-1:0]  in_count,
  input  logic [OFFSET_W-1:0] in_start,
  input  logic [OFFSET_W-1:0] in_end,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [RECORD_W-1:0] out_data
);

  localparam int DEPTH = 4;

  // Base, cause, count, end and start offsets
  localparam int HELD_W = BASE_W + 3 + COUNT_W + 2 * OFFSET_W;

  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       push;
  logic       pop;

  assign in_ready  = !count[2];
  assign out_valid = count != 3'd0;
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // The base of the record on offer: taken at every edge at which no
  // record waits at the input or one moves in, so it is the base at the
  // edge at which the offered record was made. The channel is enabled
  // then and BASEn cannot change, and the record keeps that base while
  // it waits, even when the channel is disabled and BASEn rewritten
  // before it moves in.
  logic              offer_open;
  logic              offer_clk;
  logic [BASE_W-1:0] offer_base;

  assign offer_open = !in_valid || in_ready;

  tdec_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_open),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_base <= base;
  end

  // Record storage, one clock gate per entry. The base is kept with
  // each record, since BASEn can be rewritten once the channel is off
  // while records still wait here.
  logic [HELD_W-1:0] incoming;
  logic [HELD_W-1:0] storage [DEPTH];

  assign incoming = {offer_base, in_cause, in_count, in_end, in_start};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [HELD_W-1:0] held;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign storage[i] = held;
  end

  // Record fields
  logic [HELD_W-1:0]   head;
  logic [BASE_W-1:0]   head_base;
  logic [2:0]          head_cause;
  logic [COUNT_W-1:0]  head_count;
  logic [OFFSET_W-1:0] head_end;
  logic [OFFSET_W-1:0] head_start;
  logic                channel_bit;

  assign head        = storage[read_index];
  assign head_base   = head[HELD_W-1 -: BASE_W];
  assign head_cause  = head[2*OFFSET_W+COUNT_W +: 3];
  assign head_count  = head[2*OFFSET_W +: COUNT_W];
  assign head_end    = head[OFFSET_W +: OFFSET_W];
  assign head_start  = head[0 +: OFFSET_W];
  assign channel_bit = CHANNEL[0];

  assign out_data = {channel_bit, head_cause, head_count,
                     head_base, head_end, 1'b0,
                     head_base, head_start, 1'b0};

endmodule
