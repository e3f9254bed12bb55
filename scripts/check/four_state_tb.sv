// vrf_top reset four-state bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real ClockPeriod = 1.25;
  localparam int CoreResetCycles = 4;
  localparam int ControlResetCycles = 8;
  localparam int RunCycles = 40;
  // A quarter must follow the store's issue, or the previous quarter's transfer, within 16
  // windows, the bound that the interface gives for the next quarter of a store.
  localparam int StoreBound = 64;
  localparam int ReadBound = 200;
  localparam int BothLowEdge = 1;

  // Clocks, resets and test
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           ctl_rst_n = 1'b0;
  logic           ctl_phase;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [171:0]   scan_in = '0;
  logic [171:0]   scan_out;

  // Issue ports
  logic           iss0_valid = 1'b0, iss1_valid = 1'b0, iss2_valid = 1'b0, iss3_valid = 1'b0;
  logic           iss0_store = 1'b0, iss1_store = 1'b0, iss2_store = 1'b0, iss3_store = 1'b0;
  logic [1:0]     iss0_nsrc = '0, iss1_nsrc = '0, iss2_nsrc = '0, iss3_nsrc = '0;
  logic [6:0]     iss0_src0 = '0, iss1_src0 = '0, iss2_src0 = '0, iss3_src0 = '0;
  logic [6:0]     iss0_src1 = '0, iss1_src1 = '0, iss2_src1 = '0, iss3_src1 = '0;
  logic [6:0]     iss0_src2 = '0, iss1_src2 = '0, iss2_src2 = '0, iss3_src2 = '0;
  logic [2:0]     iss0_scalar = '0, iss1_scalar = '0, iss2_scalar = '0, iss3_scalar = '0;
  logic [7:0]     iss0_sgpr = '0, iss1_sgpr = '0, iss2_sgpr = '0, iss3_sgpr = '0;
  logic           iss0_wr = 1'b0, iss1_wr = 1'b0, iss2_wr = 1'b0, iss3_wr = 1'b0;
  logic [6:0]     iss0_dst = '0, iss1_dst = '0, iss2_dst = '0, iss3_dst = '0;
  logic [63:0]    iss0_mask = '0, iss1_mask = '0, iss2_mask = '0, iss3_mask = '0;
  logic [7:0]     iss0_tag = '0, iss1_tag = '0, iss2_tag = '0, iss3_tag = '0;
  logic           iss0_link = 1'b0, iss1_link = 1'b0, iss2_link = 1'b0, iss3_link = 1'b0;
  logic           iss0_active, iss1_active, iss2_active, iss3_active;
  logic           iss0_window, iss1_window, iss2_window, iss3_window;
  logic           iss0_slot_wait, iss1_slot_wait, iss2_slot_wait, iss3_slot_wait;
  logic           iss0_dbg_wait, iss1_dbg_wait, iss2_dbg_wait, iss3_dbg_wait;
  logic           iss0_ret_done, iss1_ret_done, iss2_ret_done, iss3_ret_done;
  logic           iss0_st_done, iss1_st_done, iss2_st_done, iss3_st_done;

  // Operand and result ports
  logic           opd0_valid, opd1_valid, opd2_valid, opd3_valid;
  logic [1:0]     opd0_quarter, opd1_quarter, opd2_quarter, opd3_quarter;
  logic [511:0]   opd0_src0, opd1_src0, opd2_src0, opd3_src0;
  logic [511:0]   opd0_src1, opd1_src1, opd2_src1, opd3_src1;
  logic [511:0]   opd0_src2, opd1_src2, opd2_src2, opd3_src2;
  logic           res0_valid = 1'b0, res1_valid = 1'b0, res2_valid = 1'b0, res3_valid = 1'b0;
  logic [511:0]   res0_data = '0, res1_data = '0, res2_data = '0, res3_data = '0;

  // Scalar unit port
  logic           sclr_valid = 1'b0;
  logic           sclr_ready;
  logic [1:0]     sclr_simd = '0;
  logic [7:0]     sclr_index = '0;
  logic           sclr_write = 1'b0;
  logic [31:0]    sclr_wdata = '0;
  logic           sclr_rvalid;
  logic [31:0]    sclr_rdata;

  // Memory and LDS links
  logic           mem_ret_valid = 1'b0, lds_ret_valid = 1'b0;
  logic           mem_ret_ready, lds_ret_ready;
  logic [1:0]     mem_ret_simd = '0, lds_ret_simd = '0;
  logic [6:0]     mem_ret_reg = '0, lds_ret_reg = '0;
  logic [1:0]     mem_ret_quarter = '0, lds_ret_quarter = '0;
  logic [15:0]    mem_ret_mask = '0, lds_ret_mask = '0;
  logic [511:0]   mem_ret_data = '0, lds_ret_data = '0;
  logic           mem_st_valid, lds_st_valid;
  logic           mem_st_ready = 1'b1, lds_st_ready = 1'b1;
  logic [1:0]     mem_st_simd, lds_st_simd;
  logic [7:0]     mem_st_tag, lds_st_tag;
  logic [1:0]     mem_st_quarter, lds_st_quarter;
  logic [15:0]    mem_st_mask, lds_st_mask;
  logic [511:0]   mem_st_data, lds_st_data;

  // AXI4-Lite port
  logic           axi_awvalid = 1'b0;
  logic           axi_awready;
  logic [17:0]    axi_awaddr = '0;
  logic [2:0]     axi_awprot = '0;
  logic           axi_wvalid = 1'b0;
  logic           axi_wready;
  logic [31:0]    axi_wdata = '0;
  logic [3:0]     axi_wstrb = '0;
  logic           axi_bvalid;
  logic           axi_bready = 1'b1;
  logic [1:0]     axi_bresp;
  logic           axi_arvalid = 1'b0;
  logic           axi_arready;
  logic [17:0]    axi_araddr = '0;
  logic [2:0]     axi_arprot = '0;
  logic           axi_rvalid;
  logic           axi_rready = 1'b1;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  vrf_top dut (.*);

  always #(ClockPeriod / 2) clk = ~clk;

  // Count rising edges
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Report an unknown control output
  int unknowns = 0;
  int samples = 0;

  task automatic check(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      $display("unknown: cycle %0d %s = %b", cycle, name, value);
    end
  endtask

  task automatic check_outputs();
    check("iss0_active", iss0_active);
    check("iss1_active", iss1_active);
    check("iss2_active", iss2_active);
    check("iss3_active", iss3_active);
    check("iss0_window", iss0_window);
    check("iss1_window", iss1_window);
    check("iss2_window", iss2_window);
    check("iss3_window", iss3_window);
    check("iss0_slot_wait", iss0_slot_wait);
    check("iss1_slot_wait", iss1_slot_wait);
    check("iss2_slot_wait", iss2_slot_wait);
    check("iss3_slot_wait", iss3_slot_wait);
    check("iss0_dbg_wait", iss0_dbg_wait);
    check("iss1_dbg_wait", iss1_dbg_wait);
    check("iss2_dbg_wait", iss2_dbg_wait);
    check("iss3_dbg_wait", iss3_dbg_wait);
    check("iss0_ret_done", iss0_ret_done);
    check("iss1_ret_done", iss1_ret_done);
    check("iss2_ret_done", iss2_ret_done);
    check("iss3_ret_done", iss3_ret_done);
    check("iss0_st_done", iss0_st_done);
    check("iss1_st_done", iss1_st_done);
    check("iss2_st_done", iss2_st_done);
    check("iss3_st_done", iss3_st_done);
    check("opd0_valid", opd0_valid);
    check("opd1_valid", opd1_valid);
    check("opd2_valid", opd2_valid);
    check("opd3_valid", opd3_valid);
    check("sclr_ready", sclr_ready);
    check("sclr_rvalid", sclr_rvalid);
    check("mem_ret_ready", mem_ret_ready);
    check("lds_ret_ready", lds_ret_ready);
    check("mem_st_valid", mem_st_valid);
    check("lds_st_valid", lds_st_valid);
    check("ctl_phase", ctl_phase);
    check("axi_awready", axi_awready);
    check("axi_wready", axi_wready);
    check("axi_bvalid", axi_bvalid);
    check("axi_arready", axi_arready);
    check("axi_rvalid", axi_rvalid);
  endtask

  // Check the AXI4-Lite ready and valid outputs in the power-up reset
  // Both resets are low from the start, so S is edge 1. The five outputs must be 0 from C(S+4)
  // to C(R+4), where R is the first edge that samples either reset high.
  int reset_end = 0;
  int power_up_samples = 0;
  int power_up_faults = 0;

  task automatic check_low(input string name, input logic value);
    power_up_samples++;
    if (value !== 1'b0) begin
      power_up_faults++;
      $display("power-up: cycle %0d %s = %b", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= BothLowEdge + 4 && (reset_end == 0 || cycle <= reset_end + 4)) begin
      check_low("axi_arready", axi_arready);
      check_low("axi_awready", axi_awready);
      check_low("axi_wready", axi_wready);
      check_low("axi_rvalid", axi_rvalid);
      check_low("axi_bvalid", axi_bvalid);
    end
  end

  // Read ID from C(R) on, as a master clocked by clk
  // The master drives and samples only in cycles with ctl_phase high, which end on a rising
  // ctl_clk edge. An unknown ready or valid ends the read, since no master could act on it.
  task automatic read_fault(input string text);
    $display("read: cycle %0d %s", cycle, text);
  endtask

  task automatic read_id();
    int offered;
    offered = cycle;
    axi_araddr = '0;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;

    // wait for the address handshake
    forever begin
      if (ctl_phase === 1'b1) begin
        if (axi_rvalid !== 1'b0 || (axi_arready !== 1'b0 && axi_arready !== 1'b1)) begin
          read_fault($sformatf("axi_arready = %b, axi_rvalid = %b before the address handshake", axi_arready, axi_rvalid));
          return;
        end
        if (axi_arready === 1'b1) break;
      end
      if (cycle - offered >= ReadBound) begin
        read_fault($sformatf("no address handshake within %0d cycles of the offer in cycle %0d", ReadBound, offered));
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
    axi_arvalid = 1'b0;

    // take the response
    forever begin
      if (ctl_phase === 1'b1) begin
        if (axi_rvalid === 1'b1) break;
        if (axi_rvalid !== 1'b0) begin
          read_fault($sformatf("axi_rvalid = %b after the address handshake", axi_rvalid));
          return;
        end
      end
      if (cycle - offered >= ReadBound) begin
        read_fault($sformatf("no response within %0d cycles of the offer in cycle %0d", ReadBound, offered));
        return;
      end
      @(negedge clk);
    end
    if (axi_rresp !== 2'b00 || axi_rdata !== 32'h5652_4601) begin
      read_fault($sformatf("response %b with data %h, expected OKAY with 56524601", axi_rresp, axi_rdata));
      return;
    end
    $display("four_state: read of ID offered in cycle %0d answered with OKAY and %h in cycle %0d",
             offered, axi_rdata, cycle);
  endtask

  // Drive a store of v8 from SIMD s, or an empty issue port
  task automatic drive_store(input int s, input logic valid, input logic link);
    case (s)
      0: begin iss0_valid = valid; iss0_store = valid; iss0_src0 = 7'd8; iss0_mask = '1; iss0_tag = 8'(s); iss0_link = link; end
      1: begin iss1_valid = valid; iss1_store = valid; iss1_src0 = 7'd8; iss1_mask = '1; iss1_tag = 8'(s); iss1_link = link; end
      2: begin iss2_valid = valid; iss2_store = valid; iss2_src0 = 7'd8; iss2_mask = '1; iss2_tag = 8'(s); iss2_link = link; end
      default: begin iss3_valid = valid; iss3_store = valid; iss3_src0 = 7'd8; iss3_mask = '1; iss3_tag = 8'(s); iss3_link = link; end
    endcase
  endtask

  function automatic logic window_of(input int s);
    case (s)
      0: return iss0_window;
      1: return iss1_window;
      2: return iss2_window;
      default: return iss3_window;
    endcase
  endfunction

  function automatic string link_name(input int link);
    if (link == 1) return "LDS";
    return "memory";
  endfunction

  // Count the store quarters taken on a link at the coming edge
  int failures = 0;
  int quarters_taken = 0;

  task automatic watch_links(input int s, input int link, inout int quarters, inout int last);
    logic valid [2];
    logic [1:0] simd [2];
    valid[0] = mem_st_valid;
    valid[1] = lds_st_valid;
    simd[0] = mem_st_simd;
    simd[1] = lds_st_simd;
    for (int l = 0; l < 2; l++) begin
      if (valid[l] !== 1'b1) continue;
      if (l != link || simd[l] !== 2'(s)) begin
        failures++;
        $display("store: cycle %0d quarter from SIMD %b on the %s link, while only SIMD %0d stores on the %s link",
                 cycle, simd[l], link_name(l), s, link_name(link));
      end else begin
        quarters++;
        quarters_taken++;
        last = cycle;
      end
    end
  endtask

  // Store from one SIMD alone and time its four quarters
  task automatic store_alone(input int s, input int link);
    int quarters;
    int last;
    int issued;
    quarters = 0;

    // issue at the window strobe
    last = cycle;
    while (window_of(s) !== 1'b1 && cycle - last <= StoreBound) begin
      @(negedge clk);
      check_outputs();
    end
    if (window_of(s) !== 1'b1) begin
      failures++;
      $display("store: cycle %0d SIMD %0d shows no window strobe", cycle, s);
      return;
    end
    drive_store(s, 1'b1, link[0]);
    issued = cycle;
    @(negedge clk);
    check_outputs();
    drive_store(s, 1'b0, 1'b0);

    // take every quarter offered, with both st_ready inputs held high
    last = cycle;
    while (quarters < 4 && cycle - last <= StoreBound) begin
      watch_links(s, link, quarters, last);
      @(negedge clk);
      check_outputs();
    end
    if (quarters < 4) begin
      failures++;
      $display("store: cycle %0d SIMD %0d on the %s link: %0d of 4 quarters taken, none in the %0d cycles since cycle %0d",
               cycle, s, link_name(link), quarters, StoreBound, last);
    end else begin
      $display("four_state: store from SIMD %0d on the %s link issued in cycle %0d, last quarter taken in cycle %0d",
               s, link_name(link), issued, last);
    end

    // let the link settle before the next SIMD
    repeat (8) begin
      watch_links(s, link, quarters, last);
      @(negedge clk);
      check_outputs();
    end
  endtask

  // Reset both domains, release them and check every cycle after
  // Inputs change on the falling edge, so every rising edge samples a settled value. The split
  // release ends the core reset after 4 cycles and the control reset after 8. The joint release
  // (+joint_release) ends both after 8 and offers a read of ID in C(R).
  bit joint_release = 1'b0;

  initial begin
    joint_release = $test$plusargs("joint_release");
    $display("four_state: both resets low, every flop and SRAM at x, %s release", joint_release ? "joint" : "split");
    if (!joint_release) begin
      repeat (CoreResetCycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      reset_end = cycle + 1;
      $display("four_state: rst_n released after %0d cycles", cycle);
    end
    repeat (joint_release ? ControlResetCycles : ControlResetCycles - CoreResetCycles) @(posedge clk);
    @(negedge clk);
    ctl_rst_n = 1'b1;
    if (joint_release) begin
      rst_n = 1'b1;
      reset_end = cycle + 1;
      $display("four_state: rst_n and ctl_rst_n released after %0d cycles", cycle);

      // offer the read in C(R)
      fork
        begin
          @(negedge clk);
          read_id();
        end
      join_none
    end else begin
      $display("four_state: ctl_rst_n released after %0d cycles", cycle);
    end
    repeat (RunCycles) begin
      @(negedge clk);
      check_outputs();
    end
    $display("four_state: checked %0d control outputs in cycles %0d to %0d, %0d unknown samples",
             samples / RunCycles, cycle - RunCycles + 1, cycle, unknowns);
    $display("four_state: checked the AXI4-Lite ready and valid outputs in cycles %0d to %0d, %0d samples, %0d not 0",
             BothLowEdge + 4, reset_end + 4, power_up_samples, power_up_faults);

    // Store from each SIMD alone on each link
    // The data register was never written, so only the control path is judged here.
    for (int link = 0; link < 2; link++)
      for (int s = 0; s < 4; s++) store_alone(s, link);
    $display("four_state: stores checked up to cycle %0d, %0d quarters taken, %0d store faults, %0d unknown samples",
             cycle, quarters_taken, failures, unknowns);
    $finish;
  end

endmodule
