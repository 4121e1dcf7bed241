// ====================================================================
// sram_macro_model.sv    behavioural 512x32 image macro, two ports
// ====================================================================

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam realtime     READ_DELAY = 3.0;
  localparam realtime     HOLD_DELAY = 0.3;
  localparam realtime     SETUP_TIME = 0.5;
  localparam logic [31:0] GARBAGE    = 32'hBADD_A7A0;

  logic [31:0] memory [0:511];

  // ------------------------------------------------------------------
  // Port 0 pins as they stood before the current time step
  // ------------------------------------------------------------------

  // A clock gate in front of clk0 puts the macro's edge a delta after
  // the edge of the registers that drive its pins. The pins are taken
  // from before the time step of the edge, as the clock-to-output delay
  // of those registers would hold them in silicon.
  logic [14:0] control_now;
  logic [14:0] control_before;
  logic [31:0] data_now;
  logic [31:0] data_before;
  realtime     control_step    = -1.0;
  realtime     control_earlier = -100.0;
  realtime     data_step       = -1.0;
  realtime     data_earlier    = -100.0;

  always @(csb0 or web0 or wmask0 or addr0) begin
    if ($realtime != control_step) begin
      control_before  = control_now;
      control_earlier = control_step;
      control_step    = $realtime;
    end
    control_now = {csb0, web0, wmask0, addr0};
  end

  always @(din0) begin
    if ($realtime != data_step) begin
      data_before  = data_now;
      data_earlier = data_step;
      data_step    = $realtime;
    end
    data_now = din0;
  end

  // ------------------------------------------------------------------
  // Port 0 input registers
  // ------------------------------------------------------------------

  logic        select0_q;
  logic        write0_q;
  logic [3:0]  mask0_q;
  logic [8:0]  address0_q;
  logic [31:0] data0_q;

  always @(posedge clk0) begin
    logic [14:0] control;
    logic [31:0] data;
    realtime     control_changed;
    realtime     data_changed;

    control         = (control_step == $realtime) ? control_before : {csb0, web0, wmask0, addr0};
    data            = (data_step == $realtime) ? data_before : din0;
    control_changed = (control_step == $realtime) ? control_earlier : control_step;
    data_changed    = (data_step == $realtime) ? data_earlier : data_step;

    select0_q  = !control[14];
    write0_q   = !control[13];
    mask0_q    = control[12:9];
    address0_q = control[8:0];
    data0_q    = data;

    // A pin that moved inside the setup window of a selected access
    // spoils the rows at the old and the new address, as the real array
    // would act on an undefined row.
    if (($realtime - control_changed < SETUP_TIME && (select0_q || !control_before[14]))
        || ($realtime - data_changed < SETUP_TIME && select0_q && write0_q)) begin
      memory[address0_q]          = GARBAGE ^ {23'd0, address0_q};
      memory[control_before[8:0]] = GARBAGE ^ {23'd0, control_before[8:0]};
      write0_q                    = 1'b0;
    end
  end

  // Output invalid shortly after every rising edge
  always @(posedge clk0) begin
    #(HOLD_DELAY);
    dout0 = GARBAGE ^ {7'd0, address0_q, 16'd0};
  end

  // ------------------------------------------------------------------
  // Port 0 write and read, second half of the cycle
  // ------------------------------------------------------------------

  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0_q[lane]) begin
          memory[address0_q][8*lane +: 8] = data0_q[8*lane +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    logic [31:0] read_data;
    if (select0_q && !write0_q) begin
      read_data = memory[address0_q];
      #(READ_DELAY);
      dout0 = read_data;
    end
  end

  // ------------------------------------------------------------------
  // Port 1, read only
  // ------------------------------------------------------------------

  logic       select1_q;
  logic [8:0] address1_q;

  always @(posedge clk1) begin
    select1_q  <= !csb1;
    address1_q <= addr1;
  end

  always @(posedge clk1) begin
    #(HOLD_DELAY);
    dout1 = GARBAGE ^ {7'd0, address1_q, 16'd0};
  end

  always @(negedge clk1) begin
    logic [31:0] read_data;
    if (select1_q) begin
      read_data = memory[address1_q];
      #(READ_DELAY);
      dout1 = read_data;
    end
  end

endmodule
