// ====================================================================
// tdec_packet_queue.sv    sixteen-entry packet queue
// ====================================================================

module tdec_packet_queue
  import tdec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,
  input  logic               enable,

  input  logic               push_valid,
  output logic               push_ready,
  input  logic [ENTRY_W-1:0] push_entry,

  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  input  logic               head_pop
);

  localparam int DEPTH = 16;

  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count;
  logic        push;
  logic        pop;

  assign push_ready = !count[4];
  assign head_valid = count != 5'd0;
  assign push       = push_valid && push_ready;
  assign pop        = head_pop && head_valid;

  // Pointers, flushed while the channel is disabled
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !enable) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // Entry storage, one clock gate per entry
  logic [ENTRY_W-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] held;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_entry;
    end

    assign storage[i] = held;
  end

  assign head_entry = storage[read_index];

endmodule
