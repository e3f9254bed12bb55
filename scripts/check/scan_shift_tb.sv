// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int CYCLES = `SCAN_CYCLES;

    logic              clk;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] pattern [0:CYCLES-1];
    int                samples;

`ifdef SCAN_TOP
    vrf_top dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .ctl_rst_n (1'b1),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`else
    vrf_simd dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // Shift the pattern in and record scan_out after every clock
    // The resets stay released. A scan flop takes SI whenever scan_en is high, and test_mode
    // passes clk to the control domain, so neither reset has a part in shift.
    initial begin
        $readmemb(`SCAN_PATTERN, pattern);
        samples = $fopen(`SCAN_SAMPLES, "w");
        if (samples == 0) begin
            $fatal(1, "scan shift: cannot write %s", `SCAN_SAMPLES);
        end
        clk = 1'b0;
        scan_in = pattern[0];
        for (int clock = 1; clock <= CYCLES; clock++) begin
            #5 clk = 1'b1;
            #5 clk = 1'b0;
            $fwrite(samples, "%b\n", scan_out);
            if (clock < CYCLES) begin
                scan_in = pattern[clock];
            end
            if (clock % 100 == 0 || clock == CYCLES) begin
                $display("scan shift: %0d of %0d clocks at %0d ns", clock, CYCLES, $time);
            end
        end
        $fclose(samples);
        $finish;
    end

endmodule
