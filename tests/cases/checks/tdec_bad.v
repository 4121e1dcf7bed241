// ====================================================================
// tdec_bad.v    faulty stand-in netlist for the own checks
// ====================================================================

// Scan chain 2 leaves through an inverter, and chain 5 skips its second
// cell, so the scan flush must fail on both. hresp comes from a flop
// without reset that holds its own value, so the four-state run must
// find it unknown.

module tdec (
  input         clk_core,
  input         hclk,
  input         rst_n,
  input         hresetn,
  input         trc0_valid,
  output        trc0_ready,
  input  [31:0] trc0_data,
  input         trc0_sync,
  input         trc1_valid,
  output        trc1_ready,
  input  [31:0] trc1_data,
  input         trc1_sync,
  output        rec_valid,
  input         rec_ready,
  output [79:0] rec_data,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  output        hreadyout,
  output        hresp,
  output [31:0] hrdata,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire low;
  wire high;

  wire [2:0] chain0;
  wire [2:0] chain1;
  wire [2:0] chain2;
  wire [2:0] chain3;
  wire [2:0] chain4;
  wire [2:0] chain5;
  wire [2:0] chain6;
  wire [2:0] chain7;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  // Control outputs
  sky130_fd_sc_hd__dfrtp_2 ready_q (.CLK(clk_core), .D(high), .RESET_B(rst_n), .Q(trc0_ready));
  sky130_fd_sc_hd__buf_2 ready_1 (.A(trc0_ready), .X(trc1_ready));
  sky130_fd_sc_hd__dfrtp_2 valid_q (.CLK(clk_core), .D(low), .RESET_B(rst_n), .Q(rec_valid));
  sky130_fd_sc_hd__dfxtp_2 response_q (.CLK(hclk), .D(hresp), .Q(hresp));
  sky130_fd_sc_hd__buf_2 ready_ahb (.A(high), .X(hreadyout));
  assign rec_data = 80'd0;
  assign hrdata = 32'd0;

  // Chain 0
  sky130_fd_sc_hd__sdfxtp_2 chain0_0 (.CLK(clk_core), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain0_1 (.CLK(clk_core), .D(low), .SCD(chain0[0]), .SCE(scan_en), .Q(chain0[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain0_2 (.CLK(clk_core), .D(low), .SCD(chain0[1]), .SCE(scan_en), .Q(chain0[2]));
  sky130_fd_sc_hd__buf_2 chain0_out (.A(chain0[2]), .X(scan_out[0]));

  // Chain 1
  sky130_fd_sc_hd__sdfxtp_2 chain1_0 (.CLK(hclk), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain1_1 (.CLK(hclk), .D(low), .SCD(chain1[0]), .SCE(scan_en), .Q(chain1[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain1_2 (.CLK(hclk), .D(low), .SCD(chain1[1]), .SCE(scan_en), .Q(chain1[2]));
  sky130_fd_sc_hd__buf_2 chain1_out (.A(chain1[2]), .X(scan_out[1]));

  // Chain 2
  sky130_fd_sc_hd__sdfxtp_2 chain2_0 (.CLK(clk_core), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain2_1 (.CLK(clk_core), .D(low), .SCD(chain2[0]), .SCE(scan_en), .Q(chain2[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain2_2 (.CLK(clk_core), .D(low), .SCD(chain2[1]), .SCE(scan_en), .Q(chain2[2]));
  sky130_fd_sc_hd__inv_2 chain2_out (.A(chain2[2]), .Y(scan_out[2]));

  // Chain 3
  sky130_fd_sc_hd__sdfxtp_2 chain3_0 (.CLK(hclk), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain3_1 (.CLK(hclk), .D(low), .SCD(chain3[0]), .SCE(scan_en), .Q(chain3[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain3_2 (.CLK(hclk), .D(low), .SCD(chain3[1]), .SCE(scan_en), .Q(chain3[2]));
  sky130_fd_sc_hd__buf_2 chain3_out (.A(chain3[2]), .X(scan_out[3]));

  // Chain 4
  sky130_fd_sc_hd__sdfxtp_2 chain4_0 (.CLK(clk_core), .D(low), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain4_1 (.CLK(clk_core), .D(low), .SCD(chain4[0]), .SCE(scan_en), .Q(chain4[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain4_2 (.CLK(clk_core), .D(low), .SCD(chain4[1]), .SCE(scan_en), .Q(chain4[2]));
  sky130_fd_sc_hd__buf_2 chain4_out (.A(chain4[2]), .X(scan_out[4]));

  // Chain 5
  sky130_fd_sc_hd__sdfxtp_2 chain5_0 (.CLK(hclk), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain5_1 (.CLK(hclk), .D(low), .SCD(chain5[0]), .SCE(scan_en), .Q(chain5[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain5_2 (.CLK(hclk), .D(low), .SCD(chain5[0]), .SCE(scan_en), .Q(chain5[2]));
  sky130_fd_sc_hd__buf_2 chain5_out (.A(chain5[2]), .X(scan_out[5]));

  // Chain 6
  sky130_fd_sc_hd__sdfxtp_2 chain6_0 (.CLK(clk_core), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain6_1 (.CLK(clk_core), .D(low), .SCD(chain6[0]), .SCE(scan_en), .Q(chain6[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain6_2 (.CLK(clk_core), .D(low), .SCD(chain6[1]), .SCE(scan_en), .Q(chain6[2]));
  sky130_fd_sc_hd__buf_2 chain6_out (.A(chain6[2]), .X(scan_out[6]));

  // Chain 7
  sky130_fd_sc_hd__sdfxtp_2 chain7_0 (.CLK(hclk), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7[0]));
  sky130_fd_sc_hd__sdfxtp_2 chain7_1 (.CLK(hclk), .D(low), .SCD(chain7[0]), .SCE(scan_en), .Q(chain7[1]));
  sky130_fd_sc_hd__sdfxtp_2 chain7_2 (.CLK(hclk), .D(low), .SCD(chain7[1]), .SCE(scan_en), .Q(chain7[2]));
  sky130_fd_sc_hd__buf_2 chain7_out (.A(chain7[2]), .X(scan_out[7]));

endmodule
