// ====================================================================
// cell_models.sv    behavioural models of kit cells in the RTL
// ====================================================================

`timescale 1ns/1ps

// ------------------------------------------------------------------
// Clock gate with scan enable
// ------------------------------------------------------------------

module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
