// ====================================================================
// reset_race_tb.sv    core reset release race on the timed netlist
// ====================================================================

`timescale 1ns/1ps

module reset_race_tb;

  // ==================================================================
  // Sweep and limits
  // ==================================================================

  localparam logic [15:0] CTRL         = 16'h4000;
  localparam realtime     HCLK_PERIOD  = 20.0;
  localparam realtime     DRIVE        = 1.0;
  localparam int          RESET_CYCLES = 4;
  localparam int          WAIT_LIMIT   = 50;
  localparam int          LATER        = 3;

  realtime core_period = 13.333;
  realtime lead_first  = 0.05;
  realtime lead_last   = 0.9;
  realtime lead_step   = 0.05;
  realtime phase_step  = 0.1;
  int      first_case  = 0;
  int      case_count  = -1;
  string   sdf_file;

  // ==================================================================
  // Design under test
  // ==================================================================

  logic        clk_core = 1'b0;
  logic        hclk     = 1'b0;
  logic        rst_n    = 1'b0;
  logic        hresetn  = 1'b0;
  logic        hsel     = 1'b0;
  logic [15:0] haddr    = 16'd0;
  logic [1:0]  htrans   = 2'd0;
  logic        hwrite   = 1'b0;
  logic [2:0]  hsize    = 3'd2;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         trc0_ready;
  wire         trc1_ready;
  wire         rec_valid;
  wire  [79:0] rec_data;
  wire  [7:0]  scan_out;

  // The slave is alone on the bus
  assign hready = hreadyout !== 1'b0;

  tdec dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .trc0_valid (1'b0),
    .trc0_ready (trc0_ready),
    .trc0_data  (32'd0),
    .trc0_sync  (1'b0),
    .trc1_valid (1'b0),
    .trc1_ready (trc1_ready),
    .trc1_data  (32'd0),
    .trc1_sync  (1'b0),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
    .rec_data   (rec_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (32'd0),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  initial begin
    #(HCLK_PERIOD / 2.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Each rising edge of clk_core falls on core_anchor plus a whole number
  // of periods. A new anchor stretches the next low phase, which the
  // bench only does while rst_n is low. The slack in the low phase takes
  // up the rounding of edge times to the time precision.
  localparam realtime CORE_SLACK = 0.05;

  realtime core_anchor = 0.0;

  initial begin
    realtime next_rise;
    forever begin
      next_rise = core_anchor
                + $ceil(($realtime + core_period / 2.0 - CORE_SLACK - core_anchor) / core_period) * core_period;
      #(next_rise - $realtime);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==================================================================
  // Transfers
  // ==================================================================

  // The outputs are taken at the falling edge, where they have settled
  // from the last rising edge whatever the cell delays, and judged at
  // the next rising edge as the master takes them
  logic        ready_taken;
  logic        resp_taken;
  logic [31:0] rdata_taken;

  always @(negedge hclk) begin
    ready_taken = hreadyout;
    resp_taken  = hresp;
    rdata_taken = hrdata;
  end

  // A CTRL read, its address phase driven after the current hclk edge
  // and its data phase followed for at most WAIT_LIMIT wait cycles
  task automatic read_ctrl(output bit done, output bit error, output logic [31:0] data, output int waits);
    #(DRIVE);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = CTRL;
    hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE);
    hsel   = 1'b0;
    htrans = 2'b00;
    waits  = 0;
    done   = 1'b0;
    while (!done && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      if (ready_taken === 1'b1) begin
        done  = 1'b1;
        error = resp_taken === 1'b1;
        data  = rdata_taken;
      end else begin
        waits++;
      end
    end
  endtask

  // ==================================================================
  // Cases
  // ==================================================================

  int cases        = 0;
  int hangs        = 0;
  int first_okay   = 0;
  int first_error  = 0;
  int later_served = 0;
  int later_issued = 0;
  int wrong_data   = 0;

  task automatic run_case(int index, realtime lead, realtime phase);
    realtime     h1;
    realtime     rise;
    bit          done;
    bit          error;
    logic [31:0] data;
    int          waits;
    string       first;
    int          served;
    int          issued;
    bit          hung;

    // Both resets low
    @(posedge hclk);
    #(DRIVE);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    h1   = $realtime - DRIVE + (RESET_CYCLES + 1) * HCLK_PERIOD;
    rise = h1 - lead;
    core_anchor = rise + phase;
    repeat (RESET_CYCLES) @(posedge hclk);

    // hresetn released after H0, rst_n before H1
    fork
      begin
        #(DRIVE);
        hresetn = 1'b1;
      end
      begin
        #(rise - $realtime);
        rst_n = 1'b1;
      end
    join_none

    // The read in the first cycle after the release
    hung = 1'b0;
    read_ctrl(done, error, data, waits);
    if (!done) begin
      first = "HANG";
      hung  = 1'b1;
    end else if (error) begin
      first = "ERROR";
      first_error++;
    end else begin
      first = "OKAY";
      first_okay++;
      if (data !== 32'd0) wrong_data++;
    end

    // Transfers after it
    served = 0;
    issued = 0;
    while (!hung && issued < LATER) begin
      issued++;
      read_ctrl(done, error, data, waits);
      if (!done) begin
        hung = 1'b1;
      end else begin
        served++;
        if (!error && data !== 32'd0) wrong_data++;
      end
    end
    later_served += served;
    later_issued += issued;

    cases++;
    if (hung) hangs++;
    $display("CASE %0d lead %.3f phase %.3f first %s later %0d/%0d %s", index, lead, phase, first,
             served, issued, hung ? "HANG" : "served");
  endtask

  initial begin
    int      leads;
    int      phases;
    int      last_case;
    realtime lead;
    realtime phase;

    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("lead_first_ns=%f", lead_first));
    void'($value$plusargs("lead_last_ns=%f", lead_last));
    void'($value$plusargs("lead_step_ns=%f", lead_step));
    void'($value$plusargs("phase_step_ns=%f", phase_step));
    void'($value$plusargs("first_case=%d", first_case));
    void'($value$plusargs("case_count=%d", case_count));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end

    leads  = $rtoi((lead_last - lead_first) / lead_step + 0.5) + 1;
    phases = $rtoi(core_period / phase_step - 1.0e-6) + 1;
    last_case = leads * phases;
    if (case_count >= 0 && first_case + case_count < last_case) begin
      last_case = first_case + case_count;
    end
    $display("SWEEP leads %0d from %.3f step %.3f phases %0d step %.3f cases %0d to %0d", leads, lead_first,
             lead_step, phases, phase_step, first_case, last_case - 1);

    for (int index = first_case; index < last_case; index++) begin
      lead  = lead_first + (index / phases) * lead_step;
      phase = (index % phases) * phase_step;
      run_case(index, lead, phase);
    end

    $display("RESULT cases %0d hangs %0d first_okay %0d first_error %0d later %0d/%0d wrong_data %0d",
             cases, hangs, first_okay, first_error, later_served, later_issued, wrong_data);
    $display("RESULT done");
    $finish;
  end

endmodule
