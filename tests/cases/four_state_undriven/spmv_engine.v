// Engine top with irq left undriven
module spmv_engine #(
  parameter LANES = 4,
  parameter SCAN_CHAINS = 1
) (
  input clk,
  input rst_n,
  input nz_tvalid,
  output nz_tready,
  input [4*LANES*48-1:0] nz_tdata,
  input nz_tlast,
  input rl_tvalid,
  output rl_tready,
  input [127:0] rl_tdata,
  input rl_tlast,
  input x_tvalid,
  output x_tready,
  input [255:0] x_tdata,
  input x_tlast,
  output y_tvalid,
  input y_tready,
  output [127:0] y_tdata,
  output y_tlast,
  input pclk,
  input presetn,
  input [11:0] paddr,
  input psel,
  input penable,
  input pwrite,
  input [31:0] pwdata,
  output [31:0] prdata,
  output pready,
  output pslverr,
  output irq,
  input scan_en,
  input test_mode,
  input [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out
);

  assign nz_tready = 1'b0;
  assign rl_tready = 1'b0;
  assign x_tready = 1'b0;
  assign y_tvalid = 1'b0;
  assign y_tdata = 128'h0;
  assign y_tlast = 1'b0;
  assign prdata = 32'h0;
  assign pready = psel & penable;
  assign pslverr = 1'b0;
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
