// Macro and kit cell boxes

module fakeram7_64x256 (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

module AO22x1_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
endmodule
