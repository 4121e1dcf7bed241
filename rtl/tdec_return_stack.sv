// ====================================================================
// tdec_return_stack.sv    return-address stack of one channel
// ====================================================================

module tdec_return_stack #(
  parameter int RAS_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [5:0]  depth,
  input  logic        clear,
  input  logic        push,
  input  logic        pop,
  input  logic [12:0] push_entry,
  output logic [12:0] top_entry,
  output logic [5:0]  held
);

  // ==================================================================
  // Entries
  // ==================================================================

  // The entries form a shift register with the top in entry 0, so the
  // top leaves a flip-flop directly. A push onto a full stack moves the
  // oldest entry beyond the held count, where it is never read again.
  logic [RAS_DEPTH-1:0][12:0] entry_q;
  logic                       shift;
  logic                       entry_clk;

  assign shift = (push || pop) && !clear;

  tdec_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry_q[0] <= push_entry;
    end else begin
      entry_q[0] <= entry_q[1];
    end
    for (int i = 1; i < RAS_DEPTH - 1; i++) begin
      if (push) begin
        entry_q[i] <= entry_q[i-1];
      end else begin
        entry_q[i] <= entry_q[i+1];
      end
    end
    if (push) begin
      entry_q[RAS_DEPTH-1] <= entry_q[RAS_DEPTH-2];
    end
  end

  assign top_entry = entry_q[0];

  // ==================================================================
  // Held count
  // ==================================================================

  logic [5:0] held_q;
  logic       full;
  logic       empty;

  assign full  = (held_q >= depth) || (held_q == 6'(RAS_DEPTH));
  assign empty = held_q == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_q <= 6'd0;
    end else if (clear) begin
      held_q <= 6'd0;
    end else if (push && !full) begin
      held_q <= held_q + 6'd1;
    end else if (pop && !push && !empty) begin
      held_q <= held_q - 6'd1;
    end
  end

  assign held = held_q;

endmodule
