// Store handshake mutant proof

module store_handshake_proof #(
  parameter bit RESET_RULE = 1
) (
  input logic clk,
  input logic rst_n
);

  logic       st_valid;
  logic       st_ready;
  logic [2:0] low_cycles = 3'd0;
  logic [3:0] cycles = 4'd0;

  vrf_top dut (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .\u_simd3.u_store.st_valid    (st_valid),
    .\u_simd3.u_store.st_ready    (st_ready)
  );

  // Count cycles and the length of each core reset
  always @(posedge clk) begin
    if (cycles != 4'd15) begin
      cycles <= cycles + 4'd1;
    end
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  // Keep the interface's reset rule
  // The power-up reset lasts four cycles. With RESET_RULE clear, later resets may be as short
  // as one cycle, which the interface forbids.
  always @* begin
    if (cycles < 4'd4) begin
      assume (!rst_n);
    end
    if (RESET_RULE && rst_n && low_cycles != 3'd0) begin
      assume (low_cycles == 3'd4);
    end
  end

  // Compare the original and the mutated handshake
  // The partitions' store ports are reset at the fifth edge of the power-up reset.
  always @* begin
    if (cycles >= 4'd6) begin
      assert ((st_valid & st_ready) == (1'b1 & st_ready));
    end
  end

endmodule
