// fakeram7_256x32 model

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [31:0] rd_out;
  input  logic [7:0]  addr_in;
  input  logic        we_in;
  input  logic [31:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [31:0] mem [0:255];

  // Read the old word, write when enabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
