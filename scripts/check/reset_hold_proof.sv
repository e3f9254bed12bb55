// Reset hold mutant proof

module reset_hold_proof #(
  parameter bit SAMPLE_AFTER_EDGE = 1
) (
  input logic clk
);

  logic both_low;
  logic hold;
  logic toggle;
  logic hold_mutant;
  logic hold_before;
  logic hold_mutant_before;
  logic toggle_before;
  logic first = 1'b1;

  vrf_top dut (
    .clk                        (clk),
    .\u_reset_stages.both_low   (both_low),
    .\u_reset_stages.hold       (hold),
    .\u_clock_divider.toggle    (toggle)
  );

  // Build the mutated hold register
  always @(posedge clk) begin
    hold_mutant <= 1'b0 || both_low;
  end

  // Keep the values of the last cycle
  always @(posedge clk) begin
    first              <= 1'b0;
    hold_before        <= hold;
    hold_mutant_before <= hold_mutant;
    toggle_before      <= toggle;
  end

  // Start both hold registers alike
  always @* begin
    if (first) begin
      assume (hold_mutant == hold);
    end
  end

  // Compare what ctl_clk's registers sample
  // ctl_clk is the divider's toggle register while test_mode is low, and rises at a clk edge
  // where toggle rises. Simulation updates ctl_clk after clk's registers, so its registers
  // sample hold as it is after the edge. With SAMPLE_AFTER_EDGE clear they sample it as it
  // was before the edge, which is what hold timing gives in silicon.
  always @* begin
    if (!first && toggle && !toggle_before) begin
      if (SAMPLE_AFTER_EDGE) begin
        assert (hold == hold_mutant);
      end else begin
        assert (hold_before == hold_mutant_before);
      end
    end
  end

endmodule
