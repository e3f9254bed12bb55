// Stop mark testbench

`timescale 1ns/1ps

// Model the kit's AO22 cell
module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module stop_mark_tb;

  localparam int ScheduleSize = 1024;
  localparam int WaitLimit = 12;
  localparam int ResetLag = 8;
  localparam int ReportLimit = 8;
  localparam logic [31:0] Id = 32'h5652_4601;

  // Master states
  localparam int MasterIdle = 0;
  localparam int MasterReadAddress = 1;
  localparam int MasterReadData = 2;
  localparam int MasterWriteAddress = 3;
  localparam int MasterWriteResponse = 4;

  // Clocks and resets
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            ctl_rst_n = 1'b0;
  logic            test_mode = 1'b0;
  logic            both_low;
  logic            stop;
  logic            ctl_clk;
  logic            ctl_phase;
  logic            core_rst_n;
  logic            core_up;
  logic            ctl_domain_rst_n;
  logic            ctl_stopped;

  // Core side
  logic [3:0]      simd_active = 4'h0;
  logic [3:0][1:0] drop_events = '0;
  logic [3:0][1:0] error_events = '0;
  logic            bridge_idle = 1'b1;
  logic            bridge_ack = 1'b0;
  logic            bridge_err = 1'b0;
  logic [31:0]     bridge_rdata = 32'h0;
  logic            debug_req;
  logic            debug_vector;
  logic            debug_write;
  logic [1:0]      debug_simd;
  logic [12:0]     debug_offset;
  logic [31:0]     debug_wdata;

  // AXI4-Lite port
  logic            axi_awvalid = 1'b0;
  logic            axi_awready;
  logic [17:0]     axi_awaddr = '0;
  logic            axi_wvalid = 1'b0;
  logic            axi_wready;
  logic [31:0]     axi_wdata = '0;
  logic [3:0]      axi_wstrb = '0;
  logic            axi_bvalid;
  logic            axi_bready = 1'b1;
  logic [1:0]      axi_bresp;
  logic            axi_arvalid = 1'b0;
  logic            axi_arready;
  logic [17:0]     axi_araddr = '0;
  logic            axi_rvalid;
  logic            axi_rready = 1'b1;
  logic [31:0]     axi_rdata;
  logic [1:0]      axi_rresp;

  // Design under test, wired as in vrf_top
  clock_divider u_clock_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .both_low (both_low),
    .stop     (stop),
    .ctl_clk  (ctl_clk),
    .ctl_phase(ctl_phase)
  );

  reset_stages u_reset_stages (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .ctl_phase       (ctl_phase),
    .both_low        (both_low),
    .stop            (stop),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .core_rst_n      (core_rst_n),
    .core_up         (core_up),
`ifdef STOP_MARK
    .ctl_stopped     (ctl_stopped),
`endif
    .ctl_domain_rst_n(ctl_domain_rst_n)
  );

  control_axi u_control (
    .ctl_clk     (ctl_clk),
    .rst_n       (ctl_domain_rst_n),
    .core_up     (core_up),
`ifdef STOP_MARK
    .stopped     (ctl_stopped),
`endif
    .simd_active (simd_active),
    .drop_events (drop_events),
    .error_events(error_events),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .debug_req   (debug_req),
    .debug_vector(debug_vector),
    .debug_write (debug_write),
    .debug_simd  (debug_simd),
    .debug_offset(debug_offset),
    .debug_wdata (debug_wdata),
    .bridge_idle (bridge_idle),
    .bridge_ack  (bridge_ack),
    .bridge_err  (bridge_err),
    .bridge_rdata(bridge_rdata)
  );

  // Watch the mark, the handshake registers and the outputs
  // An RTL without a stop mark drives the outputs straight from the handshake registers.
  logic       mark;
  logic [4:0] registers;
  logic [4:0] outputs;

`ifdef STOP_MARK
  assign mark      = ctl_stopped;
  assign registers = {u_control.arready, u_control.awready, u_control.wready, u_control.rvalid,
                      u_control.bvalid};
`else
  assign mark      = 1'b0;
  assign registers = {u_control.axi_arready, u_control.axi_awready, u_control.axi_wready,
                      u_control.axi_rvalid, u_control.axi_bvalid};
`endif
  assign outputs = {axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid};

  // Random numbers
  // A draw inside a condition, a conditional operator or a concatenation made the runs depend on
  // the build under Verilator, so every number is drawn in a statement of its own.
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Reset schedule, the values of rst_n and ctl_rst_n in C(0), C(1) and on
  logic schedule_rst [ScheduleSize];
  logic schedule_ctl [ScheduleSize];
  int   schedule_length;

  task automatic add_cycles(input int count, input logic rst_value, input logic ctl_value);
    for (int i = 0; i < count && schedule_length < ScheduleSize; i++) begin
      schedule_rst[schedule_length] = rst_value;
      schedule_ctl[schedule_length] = ctl_value;
      schedule_length++;
    end
  endtask

  // Schedule the first reset after power-up
  // A few cycles with one reset high may come first, and both resets then stay low for four
  // edges at least, releasing in either order.
  task automatic schedule_first_reset();
    int   prefix;
    int   rst_length;
    int   ctl_length;
    logic rst_value;
    logic ctl_value;

    schedule_length = 0;
    prefix = 1 + below(3);
    if (below(4) != 0) prefix = 0;
    for (int i = 0; i < prefix; i++) begin
      rst_value = below(2) == 0;
      ctl_value = below(2) == 0;
      add_cycles(1, rst_value, ctl_value || !rst_value);
    end
    rst_length = 4 + below(13);
    ctl_length = 4 + below(13);
    for (int i = 0; i < (rst_length > ctl_length ? rst_length : ctl_length); i++) begin
      add_cycles(1, i >= rst_length, i >= ctl_length);
    end
  endtask

  // Schedule one reset sequence after a random run
  // The run's length sets the ctl_clk phase at which the resets fall.
  task automatic schedule_episode();
    int kind;
    int rst_from;
    int rst_to;
    int ctl_from;
    int ctl_to;
    int length;

    kind = below(6);
    rst_from = 0;
    ctl_from = 0;
    rst_to = 0;
    ctl_to = 0;
    case (kind)
      0: begin
        rst_to = 1 + below(3);
        ctl_to = rst_to;
      end
      1: begin
        rst_to = 1 + below(12);
        ctl_to = rst_to;
      end
      2: begin
        rst_to = 4 + below(24);
        ctl_to = rst_to - 4 + below(9);
        if (ctl_to < 1) ctl_to = 1;
      end
      3: ctl_to = 1 + below(14);
      4: rst_to = 1 + below(14);
      default: begin
        rst_from = below(6);
        ctl_from = below(6);
        rst_to = rst_from + 1 + below(14);
        ctl_to = ctl_from + 1 + below(14);
      end
    endcase
    length = rst_to > ctl_to ? rst_to : ctl_to;

    add_cycles(2 + below(30), 1'b1, 1'b1);
    for (int i = 0; i < length; i++) begin
      add_cycles(1, !(i >= rst_from && i < rst_to), !(i >= ctl_from && i < ctl_to));
    end
  endtask

  // Checker state of one power-up
  int   edge_number;
  int   first_start;
  int   first_release;
  int   first_rises;
  logic run_active;
  int   run_start;
  int   protect_until;
  int   restart_edge;
  logic sampled_rst;
  logic sampled_ctl;
  logic release_pending;
  logic control_run_active;
  int   control_run_start;
  int   short_reset_end;
  logic previous_mark;
  logic previous_phase;
  logic previous_clock;
  logic [4:0] previous_registers;
  logic [4:0] previous_outputs;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;
  logic [1:0]  previous_bresp;

  // Master state of one power-up
  int          master_state;
  int          master_wait;
  logic        master_may_drop;
  logic        master_status;

  // Totals
  int          power_up_count;
  longint      edge_total;
  int          mark_changes;
  int          case_a;
  int          case_b;
  int          case_c;
  int          only_a;
  int          only_b;
  int          only_c;
  int          long_runs;
  int          short_runs;
  int          protected_cycles;
  int          masked_cycles;
  int          stalled_first_resets;
  int          reads;
  int          writes;
  int          release_reads;
  int          restart_reads;
  int          checked_responses;
  int          dropped;
  int          mark_failures;
  int          interface_failures;
  int          clock_failures;
  int          response_failures;
  int          hang_failures;
  int          unknown_failures;
  int          shadow_failures;
  int          shadow_early;
  string       shadow_source;
  int          seed;
  int          trace_power_up;

  task automatic report(input string kind, input int count, input string message);
    if (count <= ReportLimit) begin
      $display("%s: power-up %0d edge %0d: %s", kind, power_up_count, edge_number, message);
    end
  endtask

  // Keep the values of this cycle for the next edge's checks
  task automatic record_previous();
    previous_mark = mark;
    previous_phase = ctl_phase;
    previous_clock = ctl_clk;
    previous_registers = registers;
    previous_outputs = outputs;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
    previous_bresp = axi_bresp;
  endtask

  // Power up every register of the three modules at a random value
  // A new toggle value can give a rising ctl_clk edge here, so the ctl_clk registers are set
  // a little later, after that edge has passed.
  task automatic power_up();
    u_clock_divider.both_low  = 1'(next_random());
    u_clock_divider.both_held = 1'(next_random());
    u_clock_divider.both_long = 1'(next_random());
    u_clock_divider.stop      = 1'(next_random());
    u_clock_divider.toggle    = 1'(next_random());
    u_clock_divider.ctl_phase = 1'(next_random());
    u_reset_stages.core_stage   = 1'(next_random());
    u_reset_stages.core_rst_n   = 1'(next_random());
    u_reset_stages.core_up      = 1'(next_random());
    u_reset_stages.hold_entry   = 1'(next_random());
    u_reset_stages.stop_delayed = 1'(next_random());
    u_reset_stages.hold_release = 1'(next_random());
    #1;

    u_reset_stages.ctl_stage1 = 1'(next_random());
    u_reset_stages.ctl_stage2 = 1'(next_random());
    u_control.state        = type(u_control.state)'(3'(next_random()));
    u_control.address      = 18'(next_random());
    u_control.write_access = 1'(next_random());
    u_control.full_strobe  = 1'(next_random());
    u_control.debug_req    = 1'(next_random());
    u_control.debug_wdata  = next_random();
    u_control.axi_rdata    = next_random();
    u_control.axi_rresp    = 2'(next_random());
    u_control.axi_bresp    = 2'(next_random());
    u_control.drop_count[1:0]  = next_random();
    u_control.drop_count[3:2]  = next_random();
    u_control.error_count[1:0] = next_random();
    u_control.error_count[3:2] = next_random();
`ifdef STOP_MARK
    u_control.arready = 1'(next_random());
    u_control.awready = 1'(next_random());
    u_control.wready  = 1'(next_random());
    u_control.rvalid  = 1'(next_random());
    u_control.bvalid  = 1'(next_random());
`else
    u_control.axi_arready = 1'(next_random());
    u_control.axi_awready = 1'(next_random());
    u_control.axi_wready  = 1'(next_random());
    u_control.axi_rvalid  = 1'(next_random());
    u_control.axi_bvalid  = 1'(next_random());
`endif
    #1;

    // Clear the checker and the master
    edge_number = 0;
    first_start = -1;
    first_release = -1;
    first_rises = 0;
    run_active = 1'b0;
    run_start = 0;
    protect_until = -1;
    restart_edge = -1;
    sampled_rst = 1'b1;
    sampled_ctl = 1'b1;
    release_pending = 1'b0;
    control_run_active = 1'b0;
    control_run_start = 0;
    short_reset_end = -ResetLag - 1;
    master_state = MasterIdle;
    master_wait = 0;
    master_may_drop = 1'b0;
    master_status = 1'b0;
    simd_active = 4'(next_random());
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b1;
    axi_bready = 1'b1;

    // Record C(0) and drive its resets
    record_previous();
    rst_n = schedule_rst[0];
    ctl_rst_n = schedule_ctl[0];
  endtask

  // Check the edge that ends C(n-1), with the values of C(n) now settled
  task automatic check_edge();
    logic both;
    logic long_release;
    logic stop_window;
    logic phase_window;
    logic need_low;
    logic in_a;
    logic in_b;
    logic in_c;

    // Follow the runs of edges that sample both resets low
    both = !rst_n && !ctl_rst_n;
    long_release = 1'b0;
    release_pending = release_pending || (rst_n && !sampled_rst) || (ctl_rst_n && !sampled_ctl);
    sampled_rst = rst_n;
    sampled_ctl = ctl_rst_n;

    if (both && !run_active) begin
      run_active = 1'b1;
      run_start = edge_number;
      if (first_start < 0) first_start = edge_number;
    end else if (!both && run_active) begin
      run_active = 1'b0;
      if (edge_number - run_start >= 4) begin
        long_release = 1'b1;
        protect_until = edge_number + 4;
        restart_edge = edge_number;
        long_runs++;
        if (first_release < 0) begin
          first_release = edge_number;
          if (first_rises == 0) stalled_first_resets++;
        end
      end else begin
        short_runs++;
        short_reset_end = edge_number;
      end
    end

    // Follow the runs of edges that sample ctl_rst_n low
    if (!ctl_rst_n && !control_run_active) begin
      control_run_active = 1'b1;
      control_run_start = edge_number;
    end else if (ctl_rst_n && control_run_active) begin
      control_run_active = 1'b0;
      if (edge_number - control_run_start < ResetLag) short_reset_end = edge_number;
    end

    // Mark an access that a reset may cut
    // This is done at every edge, since a short pulse of both resets resets the slave at an edge
    // that the master does not take. A short pulse reaches the slave some edges after it ends.
    if (master_state != MasterIdle && (!rst_n || !ctl_rst_n || short_reset_end == edge_number)) begin
      master_may_drop = 1'b1;
    end

    // Count ctl_clk rises up to the first restart
    if (first_release < 0 && ctl_clk && !previous_clock) first_rises++;

    // Reject unknown values
    if ($isunknown({mark, ctl_phase, ctl_clk, registers, outputs})) begin
      unknown_failures++;
      report("unknown", unknown_failures, $sformatf("mark %b ctl_phase %b ctl_clk %b registers %b outputs %b",
             mark, ctl_phase, ctl_clk, registers, outputs));
    end

    // Check the stop mark rule
    if (mark != previous_mark) begin
      in_a = !ctl_phase;
      in_b = previous_registers == 5'b0 && registers == 5'b0;
      in_c = first_start < 0 || edge_number <= first_start + 3;
      mark_changes++;
      if (in_a) case_a++;
      if (in_b) case_b++;
      if (in_c) case_c++;
      if (in_a && !in_b && !in_c) only_a++;
      if (in_b && !in_a && !in_c) only_b++;
      if (in_c && !in_a && !in_b) only_c++;
      if (!(in_a || in_b || in_c)) begin
        mark_failures++;
        report("mark_rule", mark_failures, $sformatf(
               "mark %b -> %b with ctl_phase %b in C(n), registers %b in C(n-1) and %b in C(n), first reset from edge %0d",
               previous_mark, mark, ctl_phase, previous_registers, registers, first_start));
      end
    end

    // Check the outputs through a stop and two ctl_clk cycles after the restart
    need_low = (run_active && edge_number >= run_start + 4) || edge_number <= protect_until;
    if (need_low) begin
      protected_cycles++;
      if (outputs != 5'b0) begin
        interface_failures++;
        report("interface", interface_failures, $sformatf(
               "outputs %b (arready awready wready rvalid bvalid) in C(n), both resets low from edge %0d, mark %b",
               outputs, run_start, mark));
      end
    end
    if (mark && registers != 5'b0) masked_cycles++;

    // Compare the outputs with those of a mark taken from one register alone
    // With +shadow=delayed the mark drops the stop register, as the surviving mutant of the
    // sign-off draw does. It may differ only before C(S+4) of the first reset.
`ifdef STOP_MARK
    if (shadow_source != "") begin
      logic       shadow_mark;
      logic [4:0] shadow_outputs;
      shadow_mark = shadow_source == "stop" ? u_clock_divider.stop : u_reset_stages.stop_delayed;
      shadow_outputs = registers & ~{5{shadow_mark}};
      if (shadow_outputs != outputs) begin
        if (first_start >= 0 && edge_number >= first_start + 4) begin
          shadow_failures++;
          report("shadow", shadow_failures, $sformatf("outputs %b, with the mark from %s alone %b",
                 outputs, shadow_source, shadow_outputs));
        end else begin
          shadow_early++;
        end
      end
    end
`endif

    // Check that ctl_clk runs and ctl_phase leads its rises outside the stops
    // The divider may stop ctl_clk at edge S+4 and restarts it at R+1. ctl_phase is high from
    // C(S+4) to C(R), and in C(S+3) it may be high without a rise.
    if (first_release >= 0 && edge_number > first_release) begin
      stop_window = (run_active && edge_number >= run_start + 4) || long_release;
      if (!stop_window && ctl_clk == previous_clock) begin
        clock_failures++;
        report("clock", clock_failures, $sformatf("ctl_clk stays %b", ctl_clk));
      end
      phase_window = (run_active && edge_number - 1 >= run_start + 3) || long_release;
      if (phase_window) begin
        if (edge_number - 1 >= run_start + 4 && !previous_phase) begin
          clock_failures++;
          report("clock", clock_failures, "ctl_phase low in C(n-1) while ctl_clk is stopped");
        end
      end else if (previous_phase != (!previous_clock && ctl_clk)) begin
        clock_failures++;
        report("clock", clock_failures, $sformatf("ctl_phase %b in C(n-1) but ctl_clk goes %b -> %b",
               previous_phase, previous_clock, ctl_clk));
      end
    end
  endtask

  // Start a read or a write of a local register
  task automatic start_access(input logic read);
    logic [17:0] address;

    address = below(2) == 0 ? 18'h00000 : 18'h00004;
    // Allow a drop by a short reset pulse that ended just before
    // A longer reset holds the slave in reset at every ctl_clk edge up to its last one, so an
    // access started after it ends must complete.
    master_wait = 0;
    master_may_drop = edge_number - short_reset_end <= ResetLag;
    master_status = address == 18'h00004;
    if (read) begin
      master_state = MasterReadAddress;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      reads++;
    end else begin
      master_state = MasterWriteAddress;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_awaddr = address;
      axi_wdata = next_random();
      axi_wstrb = 4'(next_random());
      writes++;
    end
  endtask

  // Run the master at the edge that ends a cycle with ctl_phase high
  // It samples the outputs of C(n-1) and drives its own for C(n). Ready inputs stay high
  // unless a response is awaited, so a response left from before a reset is taken and dropped.
  task automatic master_edge();
    logic [31:0] expected;
    logic [31:0] mask;
    int          choice;

    if (!previous_phase) return;

    // Take the handshakes of C(n-1)
    case (master_state)
      MasterReadAddress: begin
        if (previous_outputs[4]) begin
          axi_arvalid = 1'b0;
          master_state = MasterReadData;
        end
      end
      MasterReadData: begin
        if (previous_outputs[1] && axi_rready) begin
          master_state = MasterIdle;
          if (!master_may_drop && first_release >= 0) begin
            checked_responses++;
            // Leave out STATUS bit 0, core_up, which may rise during the access
            expected = master_status ? {24'h0, simd_active, 4'h0} : Id;
            mask = master_status ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
            if (previous_rresp != 2'd0 || (previous_rdata & mask) != expected) begin
              response_failures++;
              report("response", response_failures, $sformatf("read of %s gave %h with response %0d",
                     master_status ? "STATUS" : "ID", previous_rdata, previous_rresp));
            end
          end
        end
      end
      MasterWriteAddress: begin
        if (previous_outputs[3]) axi_awvalid = 1'b0;
        if (previous_outputs[2]) axi_wvalid = 1'b0;
        if (!axi_awvalid && !axi_wvalid) master_state = MasterWriteResponse;
      end
      MasterWriteResponse: begin
        if (previous_outputs[0] && axi_bready) begin
          master_state = MasterIdle;
          if (!master_may_drop && first_release >= 0) begin
            checked_responses++;
            if (previous_bresp != 2'd2) begin
              response_failures++;
              report("response", response_failures, $sformatf("write of a local register gave response %0d",
                     previous_bresp));
            end
          end
        end
      end
      default: begin
      end
    endcase

    // Give up an access that a reset dropped, and report one that hangs without a reset
    // The wait counts the edges with both resets high at which the master was ready for the
    // next handshake. The slave needs a few of them at most, so a longer wait after a reset
    // means that the control reset reached the slave and dropped the access.
    if (master_state != MasterIdle) begin
      if (!sampled_rst || !sampled_ctl) begin
        master_wait = 0;
      end else if (!(master_state == MasterReadData && !axi_rready)
                   && !(master_state == MasterWriteResponse && !axi_bready)) begin
        master_wait++;
      end
      if (master_wait > WaitLimit) begin
        if (master_may_drop) begin
          dropped++;
        end else begin
          hang_failures++;
          report("hang", hang_failures, $sformatf("access in master state %0d waited %0d master edges",
                 master_state, master_wait));
        end
        master_state = MasterIdle;
        axi_arvalid = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
    end

    // Start an access, rarely in a reset and often a read right after a release
    choice = below(8);
    if (master_state == MasterIdle) begin
      if (release_pending && choice < 4) begin
        start_access(1'b1);
        release_reads++;
      end else if (choice < (sampled_rst && sampled_ctl ? 5 : 1)) begin
        start_access(next_random() % 2 == 0);
      end
    end
    release_pending = 1'b0;
    if (edge_number == restart_edge && axi_arvalid) restart_reads++;

    // Drive the response readies
    choice = below(4);
    axi_rready = master_state != MasterReadData || choice != 0;
    axi_bready = master_state != MasterWriteResponse || choice != 0;
  endtask

  // Run one clk cycle: edge n, checks, then the inputs of C(n)
  task automatic step();
    clk = 1'b1;
    edge_number++;
    edge_total++;
    #1;
    check_edge();
    master_edge();

    // Trace one power-up when asked
    if (power_up_count == trace_power_up) begin
      $display("trace: edge %0d sampled rst_n %b ctl_rst_n %b ctl_clk %b ctl_phase %b mark %b domain_rst_n %b state %0d registers %b outputs %b master %0d arvalid %b awvalid %b rready %b bready %b may_drop %b wait %0d",
               edge_number, rst_n, ctl_rst_n, ctl_clk, ctl_phase, mark, ctl_domain_rst_n, u_control.state,
               registers, outputs, master_state, axi_arvalid, axi_awvalid, axi_rready, axi_bready,
               master_may_drop, master_wait);
    end
    record_previous();
    rst_n = edge_number < schedule_length ? schedule_rst[edge_number] : 1'b1;
    ctl_rst_n = edge_number < schedule_length ? schedule_ctl[edge_number] : 1'b1;
    #4;
    clk = 1'b0;
    #5;
  endtask

  // Run the power-ups
  initial begin
    int power_ups;
    int episodes;
    int failures;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("power_ups=%d", power_ups)) power_ups = 4000;
    if (!$value$plusargs("trace=%d", trace_power_up)) trace_power_up = 0;
    if (!$value$plusargs("shadow=%s", shadow_source)) shadow_source = "";
    if (shadow_source != "" && shadow_source != "delayed" && shadow_source != "stop") begin
      $display("stop_mark: unknown shadow mark %s, expected delayed or stop", shadow_source);
      $finish;
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    $display("stop_mark: seed %0d, %0d power-ups", seed, power_ups);

    for (power_up_count = 1; power_up_count <= power_ups; power_up_count++) begin
      schedule_first_reset();
      episodes = 2 + below(4);
      for (int i = 0; i < episodes; i++) schedule_episode();
      add_cycles(12, 1'b1, 1'b1);
      #5;
      power_up();
      #3;
      for (int i = 0; i < schedule_length; i++) step();

      // Report progress
      if (power_up_count % 1000 == 0) begin
        failures = mark_failures + interface_failures + clock_failures + response_failures + hang_failures
                   + unknown_failures;
        $display("stop_mark: %0d power-ups, %0d edges, %0d failures", power_up_count, edge_total, failures);
      end
    end

    $display("stop_mark: runs of both resets low: %0d of four edges or more, %0d shorter", long_runs, short_runs);
    $display("stop_mark: accesses: %0d reads, %0d writes, %0d responses checked, %0d dropped by a reset",
             reads, writes, checked_responses, dropped);
    $display("stop_mark: reads started just after a release: %0d, reads on the port in C(R) after a stop: %0d",
             release_reads, restart_reads);
    $display("stop_mark: first resets with no ctl_clk rise before the restart: %0d", stalled_first_resets);
    $display("stop_mark: cycles with the outputs held low: %0d, with the mark hiding a high handshake register: %0d",
             protected_cycles, masked_cycles);
    $display("stop_mark: mark changes: %0d, under (a) %0d, (b) %0d, (c) %0d, under (a) alone %0d, (b) alone %0d, (c) alone %0d",
             mark_changes, case_a, case_b, case_c, only_a, only_b, only_c);
    $display("mark_cases: a %0d, b %0d, c %0d", case_a, case_b, case_c);
    $display("mark_rule_failures: %0d", mark_failures);
    $display("interface_failures: %0d", interface_failures);
    $display("clock_failures: %0d", clock_failures);
    $display("response_failures: %0d", response_failures);
    $display("hang_failures: %0d", hang_failures);
    $display("unknown_failures: %0d", unknown_failures);
    if (shadow_source != "") begin
      $display("stop_mark: cycles where the mark from %s alone changes the outputs before C(S+4) of the first reset: %0d",
               shadow_source, shadow_early);
      $display("shadow_failures: %0d", shadow_failures);
    end
    $display("stop_mark: finished after %0d edges", edge_total);
    $finish;
  end

endmodule
