// Bad input of the netlist check: the LVS netlist with one supply pin
// (VNB of buffer_0) left unconnected.
module tdec (clk_core,
    hclk,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hwrite,
    rec_ready,
    rec_valid,
    rst_n,
    scan_en,
    scan_mode,
    trc0_ready,
    trc0_sync,
    trc0_valid,
    trc1_ready,
    trc1_sync,
    trc1_valid,
    VDD,
    VSS,
    haddr,
    hrdata,
    hsize,
    htrans,
    hwdata,
    rec_data,
    scan_in,
    scan_out,
    trc0_data,
    trc1_data);
 input clk_core;
 input hclk;
 input hready;
 output hreadyout;
 input hresetn;
 output hresp;
 input hsel;
 input hwrite;
 input rec_ready;
 output rec_valid;
 input rst_n;
 input scan_en;
 input scan_mode;
 output trc0_ready;
 input trc0_sync;
 input trc0_valid;
 output trc1_ready;
 input trc1_sync;
 input trc1_valid;
 inout VDD;
 inout VSS;
 input [15:0] haddr;
 output [31:0] hrdata;
 input [2:0] hsize;
 input [1:0] htrans;
 input [31:0] hwdata;
 output [79:0] rec_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [31:0] trc0_data;
 input [31:0] trc1_data;

 sky130_fd_sc_hd__tapvpwrvgnd_1 tap_0 (.VGND(VSS),
    .VPWR(VDD));
 sky130_fd_sc_hd__buf_2 buffer_0 (.A(rec_ready),
    .X(rec_valid),
    .VGND(VSS),
    .VPB(VDD),
    .VPWR(VDD));
 sky130_fd_sc_hd__buf_2 buffer_1 (.A(hsel),
    .X(hresp),
    .VGND(VSS),
    .VNB(VSS),
    .VPB(VDD),
    .VPWR(VDD));
endmodule
