// Reset stages

module reset_stages (
  input  logic clk,
  input  logic ctl_clk,
  input  logic ctl_phase,
  input  logic both_low,
  input  logic stop,
  input  logic rst_n,
  input  logic ctl_rst_n,
  output logic core_rst_n,
  output logic core_up,
  output logic ctl_domain_rst_n,
  output logic ctl_stopped
);

  logic core_stage;
  logic hold_entry;
  logic stop_delayed;
  logic hold_release;
  logic hold;
  logic ctl_stage1;
  logic ctl_stage2;

  // Stage the core reset
  always_ff @(posedge clk) begin
    core_stage <= rst_n;
    core_rst_n <= core_stage;
  end

  // Copy it for the control domain
  // Registers read by the control domain load only at clk edges without a ctl_clk edge. ctl_clk
  // comes from a clk register, so a load at a common edge would race it in zero-delay simulation.
  // While the divider's registered stop is high, ctl_clk has no edge at all, so the copy loads
  // then too: with both resets low the core reset reaches it before ctl_clk restarts. Since the
  // stop is registered, ctl_clk restarts one edge later than the core reset's stages end, and a
  // copy loaded only at !ctl_phase edges then never saw that reset, so the control domain's drop
  // and error counters kept their power-up value.
  always_ff @(posedge clk) begin
    if (!ctl_phase || stop) begin
      core_up <= core_rst_n;
    end
  end

  // Hold while both resets are low
  // hold changes only at clk edges without a rising ctl_clk edge, as core_up does. hold_entry
  // takes the divider's both_low, which rises at least two such edges before ctl_clk stops, so
  // one ctl_clk edge resets the domain before the stop. hold_release reads the divider's stop
  // and falls one edge after the restart edge.
  always_ff @(posedge clk) begin
    if (!ctl_phase || stop) begin
      hold_entry <= both_low;
    end
  end

  always_ff @(posedge clk) begin
    stop_delayed <= stop;
    hold_release <= stop || stop_delayed;
  end

  assign hold = hold_entry || hold_release;

  // Mark the stop for the AXI4-Lite outputs
  // The control registers power up undefined and take their reset only at a rising ctl_clk edge,
  // which a divider that powers up stopped never gives before the restart. This mark is set from
  // edge S+3 in every reset, the first one too, and falls at edge R+1, where the domain is reset.
  assign ctl_stopped = stop || stop_delayed;

  // Stage the control reset on ctl_clk
  always_ff @(posedge ctl_clk) begin
    ctl_stage1 <= ctl_rst_n;
    ctl_stage2 <= ctl_stage1 && !hold;
  end

  // ctl_clk stops while both resets are low, possibly before the stages have seen ctl_rst_n.
  // hold therefore resets the second stage and the domain itself, so the first two ctl_clk
  // edges after the restart reset the domain whatever the stages held.
  assign ctl_domain_rst_n = ctl_stage2 && !hold;

endmodule
