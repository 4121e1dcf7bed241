// ====================================================================
// tdec_sync.sv    two-flop synchronizer
// ====================================================================

// With HAS_RESET at 0 the stages have no reset and rst_n is not read:
// for a synchronizer that must keep sampling through every reset.
module tdec_sync #(
  parameter int   WIDTH       = 1,
  parameter bit   HAS_RESET   = 1'b1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= {WIDTH{RESET_VALUE}};
        q     <= {WIDTH{RESET_VALUE}};
      end else begin
        stage <= d;
        q     <= stage;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
