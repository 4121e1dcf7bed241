// ====================================================================
// tdec_reset_sync.sv    core reset synchronizers with scan bypass
// ====================================================================

module tdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Asserted at once, released on a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // Asserted and released on a clock edge, for registers that feed the
  // macros: an asynchronous assertion could change a macro input inside
  // its setup window.
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_n};
  end

  assign rst_async_n = scan_mode ? rst_n : async_stage[1];
  assign rst_sync_n  = scan_mode ? rst_n : sync_stage[1];

endmodule
