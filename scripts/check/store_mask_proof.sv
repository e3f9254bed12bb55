// Store mask mutant proof

module store_mask_proof #(
  parameter bit VALID_ONLY = 1
) (
  input logic clk,
  input logic rst_n
);

  logic        st_valid;
  logic [15:0] st_mask;
  logic [63:0] head_mask;
  logic [1:0]  quarter;
  logic [15:0] st_mask_mutant;
  logic [2:0]  cycles = 3'd0;

  vrf_simd dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .st_valid            (st_valid),
    .st_mask             (st_mask),
    .\u_store.head_mask  (head_mask),
    .\u_store.quarter    (quarter)
  );

  // Build the mutated mask register
  always @(posedge clk) begin
    st_mask_mutant <= head_mask[16*quarter +: 16];
  end

  // Count cycles
  always @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  // Reset after power-up
  // Both mask registers start alike, and the store port is cleared at the third edge of a
  // four-cycle reset. Later resets may have any length.
  always @* begin
    if (cycles == 3'd0) begin
      assume (st_mask_mutant == st_mask);
    end
    if (cycles < 3'd4) begin
      assume (!rst_n);
    end
  end

  // Compare the original and the mutated mask
  // With VALID_ONLY clear the masks are compared in every cycle, as the mutant check does.
  always @* begin
    if (cycles >= 3'd5 && (st_valid || !VALID_ONLY)) begin
      assert (st_mask == st_mask_mutant);
    end
  end

endmodule
