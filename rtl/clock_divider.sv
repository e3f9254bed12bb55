// Control clock divider

module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  output logic both_low,
  output logic stop,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic toggle;
  logic both_held;
  logic both_long;
  logic test_mode_n;

  // Register the stop condition
  // The reset ports end here, so the toggle register reads registers alone and can be clocked
  // ahead of the port registers. ctl_clk therefore restarts one edge later. It stops only at
  // the fourth edge with both resets low, so that the control domain takes its reset at one
  // ctl_clk edge before the stop and keeps its ready and valid outputs low while stopped.
  always_ff @(posedge clk) begin
    both_low  <= !rst_n && !ctl_rst_n;
    both_held <= both_low && !rst_n && !ctl_rst_n;
    both_long <= both_held && !rst_n && !ctl_rst_n;
    stop      <= both_long && !rst_n && !ctl_rst_n;
  end

  // Toggle and track the phase
  always_ff @(posedge clk) begin
    toggle    <= !stop && !toggle;
    ctl_phase <= stop || toggle;
  end

  // Bypass to clk in scan test
  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_L u_clock_mux (
    .A1(clk),
    .A2(test_mode),
    .B1(toggle),
    .B2(test_mode_n),
    .Y (ctl_clk)
  );

endmodule
