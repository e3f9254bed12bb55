// SIMD sequencer

module simd_sequencer #(
    parameter int STAGING_ROWS = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    output logic                 reset_n,
    output logic [1:0]           phase,

    input  logic                 iss_valid,
    input  logic                 iss_store,
    input  logic [1:0]           iss_nsrc,
    input  logic [6:0]           iss_src0,
    input  logic [6:0]           iss_src1,
    input  logic [6:0]           iss_src2,
    input  logic [2:0]           iss_scalar,
    input  logic                 iss_wr,
    input  logic [6:0]           iss_dst,
    input  logic [63:0]          iss_mask,
    output logic                 iss_active,
    output logic                 iss_window,
    output logic                 iss_dbg_wait,
    output logic                 iss_drop,

    input  logic                 dbg_req,
    input  logic [6:0]           dbg_reg,
    input  logic [1:0]           dbg_bank,
    output logic                 dbg_ack,
    output logic                 dbg_err,
    output logic [31:0]          dbg_rdata,
    input  logic [3:0]           debug_done,
    input  logic [3:0][31:0]     debug_data,

    input  logic                 store_full,
    output logic                 store_push,
    output logic                 store_ripe,

    output logic [9:0]           pending_use,
    output logic [9:0][6:0]      pending_reg,

    output logic [3:0]           plan_alu,
    output logic [3:0][2:0]      plan_use,
    output logic [3:0][2:0]      plan_scalar,
    output logic [3:0][2:0]      plan_forward,
    output logic [3:0]           plan_row,
    output logic [3:0]           plan_slot0_row,
    output logic [3:0][2:0]      plan_busy,
    output logic [3:0][2:0][6:0] plan_address,
    output logic [3:0][2:0]      plan_bypass,
    output logic [3:0]           plan_debug,
    output logic [3:0][1:0]      plan_debug_bank,
    output logic [3:0]           plan_write,
    output logic [3:0][6:0]      plan_dst,
    output logic [3:0][15:0]     plan_mask,
    output logic [3:0]           plan_same,
    output logic [3:0][2:0]      plan_old
);

    logic            reset_stage;
    logic [1:0]      active_delay;
    logic            window_start;
    logic            arrive;
    logic            accept;

    logic            window_accepted;
    logic            window_store;
    logic            window_two;
    logic            window_late;
    logic            older_accepted;
    logic [3:1]      older_store;
    logic [3:1]      older_write;
    logic [3:1][6:0] older_dst;

    logic            new_alu;
    logic            new_store;
    logic            new_write;
    logic            new_partial;
    logic [2:0][6:0] source;
    logic [2:0]      in_range;
    logic [2:0]      new_use;
    logic [2:0]      new_scalar;
    logic            all_vector;
    logic            new_two;
    logic            new_late;
    logic [2:0]      old_now;
    logic [2:0]      new_old;
    logic [2:0]      new_busy;
    logic [2:0][6:0] new_address;
    logic [2:0]      source_hit;
    logic            dst_hit;
    logic            late_hit;
    logic [2:0]      new_bypass;
    logic [2:0]      new_forward;
    logic            new_same;
    logic            new_row;
    logic            new_slot0_row;

    logic            debug_waiting;
    logic            debug_running;
    logic            debug_closing;
    logic            debug_idle;
    logic            debug_go;
    logic            debug_timeout;
    logic            debug_finish;
    logic [6:0]      debug_timer;

    logic [63:0]     mask_stage0;
    logic [63:16]    mask_stage1;
    logic [63:32]    mask_stage2;
    logic [63:48]    mask_stage3;

    // Pass the reset through two stages
    always_ff @(posedge clk) begin
        reset_stage <= rst_n;
        reset_n <= reset_stage;
        iss_active <= reset_n;
    end

    // Count the window phase
    // The phase starts at 1 so that the first strobe comes with iss_active. An operation is seen
    // here two cycles after the top port sampled it, so iss_active of that cycle qualifies it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase <= 2'd1;
            iss_window <= 1'b0;
            active_delay <= 2'b00;
        end else begin
            phase <= phase + 2'd1;
            iss_window <= phase == 2'd1;
            active_delay <= {active_delay[0], iss_active};
        end
    end

    // Check the issue cadence
    assign window_start = phase == 2'd0;
    assign arrive = iss_valid & active_delay[1];
    assign accept = arrive & window_start & ~window_two & ~(iss_store & store_full);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            iss_drop <= 1'b0;
        end else begin
            iss_drop <= arrive & ~accept;
        end
    end

    // Decode the operation
    assign new_alu = accept & ~iss_store;
    assign new_store = accept & iss_store;
    assign new_write = new_alu & iss_wr;
    assign new_partial = new_write & ~&iss_mask;
    assign source = {iss_src2, iss_src1, iss_src0};
    assign in_range = {iss_nsrc == 2'd3, iss_nsrc[1], iss_nsrc != 2'd0};
    assign new_use = {3{new_alu}} & in_range & ~iss_scalar;
    assign new_scalar = {3{new_alu}} & in_range & iss_scalar;

    // Choose the old row slot
    // A partial write reads its old row in slot nsrc, or in the slot of its first scalar operand
    // when nsrc is 3. With three vector sources it is read in slot 0 of the next window.
    assign all_vector = (iss_nsrc == 2'd3) & (iss_scalar == 3'b000);
    assign new_two = new_partial & ((STAGING_ROWS == 1) | all_vector);
    assign new_late = new_partial & all_vector;
    assign old_now[0] = new_partial & ((iss_nsrc == 2'd0) | ((iss_nsrc == 2'd3) & iss_scalar[0]));
    assign old_now[1] = new_partial & ((iss_nsrc == 2'd1) | ((iss_nsrc == 2'd3) & (iss_scalar[1:0] == 2'b10)));
    assign old_now[2] = new_partial & ((iss_nsrc == 2'd2) | ((iss_nsrc == 2'd3) & (iss_scalar == 3'b100)));
    assign new_old = old_now | {2'b00, new_late};

    // Plan the read slots
    assign new_busy = new_use | old_now | {2'b00, window_late};
    assign new_address[0] = new_use[0] ? iss_src0 : old_now[0] ? iss_dst : window_late ? plan_dst[0] : dbg_reg;
    assign new_address[1] = new_use[1] ? iss_src1 : iss_dst;
    assign new_address[2] = new_use[2] ? iss_src2 : iss_dst;

    // Decide forwarding and bypass
    // The register numbers are compared before the slot decode to keep the path short.
    assign dst_hit = iss_dst == older_dst[1];
    assign late_hit = plan_dst[0] == older_dst[1];

    for (genvar k = 0; k < 3; k++) begin : g_slot
        assign source_hit[k] = source[k] == older_dst[1];
        assign new_forward[k] = new_use[k] & plan_write[0] & (source[k] == plan_dst[0]);
    end

    assign new_bypass[0] = older_write[1] & ((new_use[0] & source_hit[0]) | (old_now[0] & dst_hit) | (window_late & late_hit));
    assign new_bypass[1] = older_write[1] & ((new_use[1] & source_hit[1]) | (old_now[1] & dst_hit));
    assign new_bypass[2] = older_write[1] & ((new_use[2] & source_hit[2]) | (old_now[2] & dst_hit));
    assign new_same = new_write & plan_write[0] & (iss_dst == plan_dst[0]);

    // Alternate the staging rows
    assign new_row = (STAGING_ROWS == 2) & ~plan_row[0];
    assign new_slot0_row = window_late ? plan_row[0] : new_row & ~debug_go;

    // Load the slot plan of bank 0
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            plan_alu[0] <= 1'b0;
            plan_use[0] <= 3'b000;
            plan_scalar[0] <= 3'b000;
            plan_busy[0] <= 3'b000;
            plan_bypass[0] <= 3'b000;
            plan_debug[0] <= 1'b0;
            plan_write[0] <= 1'b0;
        end else if (window_start) begin
            plan_alu[0] <= new_alu;
            plan_use[0] <= new_use;
            plan_scalar[0] <= new_scalar;
            plan_busy[0] <= new_busy;
            plan_bypass[0] <= new_bypass;
            plan_debug[0] <= debug_go;
            plan_write[0] <= new_write;
        end
    end

    always_ff @(posedge clk) begin
        if (window_start) begin
            plan_forward[0] <= new_forward;
            plan_row[0] <= new_row;
            plan_slot0_row[0] <= new_slot0_row;
            plan_address[0] <= new_address;
            plan_debug_bank[0] <= dbg_bank;
            plan_dst[0] <= iss_dst;
            mask_stage0 <= iss_mask;
            plan_same[0] <= new_same;
            plan_old[0] <= new_old;
        end
    end

    // Delay the plan by one cycle for each bank
    always_ff @(posedge clk) begin
        plan_alu[3:1] <= plan_alu[2:0];
        plan_use[3:1] <= plan_use[2:0];
        plan_scalar[3:1] <= plan_scalar[2:0];
        plan_forward[3:1] <= plan_forward[2:0];
        plan_row[3:1] <= plan_row[2:0];
        plan_slot0_row[3:1] <= plan_slot0_row[2:0];
        plan_busy[3:1] <= plan_busy[2:0];
        plan_address[3:1] <= plan_address[2:0];
        plan_bypass[3:1] <= plan_bypass[2:0];
        plan_debug[3:1] <= plan_debug[2:0];
        plan_debug_bank[3:1] <= plan_debug_bank[2:0];
        plan_write[3:1] <= plan_write[2:0];
        plan_dst[3:1] <= plan_dst[2:0];
        plan_same[3:1] <= plan_same[2:0];
        plan_old[3:1] <= plan_old[2:0];
        mask_stage1 <= mask_stage0[63:16];
        mask_stage2 <= mask_stage1[63:32];
        mask_stage3 <= mask_stage2[63:48];
    end

    assign plan_mask[0] = mask_stage0[15:0];
    assign plan_mask[1] = mask_stage1[31:16];
    assign plan_mask[2] = mask_stage2[47:32];
    assign plan_mask[3] = mask_stage3[63:48];

    // Shift the destination history
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_accepted <= 1'b0;
            window_store <= 1'b0;
            window_two <= 1'b0;
            window_late <= 1'b0;
            older_accepted <= 1'b0;
            older_store <= 3'b000;
            older_write <= 3'b000;
        end else if (window_start) begin
            window_accepted <= accept;
            window_store <= new_store;
            window_two <= new_two;
            window_late <= new_late;
            older_accepted <= window_accepted;
            older_store <= {older_store[2:1], window_store};
            older_write <= {older_write[2:1], plan_write[0]};
        end
    end

    always_ff @(posedge clk) begin
        if (window_start) begin
            older_dst <= {older_dst[2:1], plan_dst[0]};
        end
    end

    // Collect the registers still to be read or written
    // Bank 3 holds the plan of the window before bank 0 until the last reads of that window.
    assign pending_use = {older_write, plan_write[0], plan_busy[3], plan_busy[0]};
    assign pending_reg = {older_dst, plan_dst[0], plan_address[3], plan_address[0]};

    // Push and release store descriptors
    assign store_push = new_store;
    assign store_ripe = window_start & older_store[3];

    // Wait for three empty windows
    assign debug_idle = ~debug_waiting & ~debug_running & ~debug_closing;
    assign debug_go = debug_waiting & ~accept & ~window_accepted & ~older_accepted;
    assign debug_timeout = debug_waiting & window_start & ~debug_go & (debug_timer == 7'd127);
    assign debug_finish = |debug_done;

    // Take a new request only after dbg_req has been seen low, so that a request still held in
    // the cycle of its acknowledge is not served twice.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            debug_waiting <= 1'b0;
            debug_running <= 1'b0;
            debug_closing <= 1'b0;
            dbg_ack <= 1'b0;
            dbg_err <= 1'b0;
        end else begin
            debug_waiting <= (debug_waiting & ~(window_start & debug_go) & ~debug_timeout) | (debug_idle & dbg_req);
            debug_running <= (debug_running & ~debug_finish) | (window_start & debug_go);
            debug_closing <= (debug_closing & dbg_req) | debug_finish | debug_timeout;
            dbg_ack <= debug_finish | debug_timeout;
            dbg_err <= debug_timeout;
        end
    end

    // Count windows to the time-out
    always_ff @(posedge clk) begin
        if (debug_idle) begin
            debug_timer <= 7'd0;
        end else if (debug_waiting & window_start) begin
            debug_timer <= debug_timer + 7'd1;
        end
    end

    // Capture the lane read
    // debug_done and debug_data are the banks' registers, one cycle after the write slot, so
    // dbg_rdata and dbg_ack load one cycle after it.
    always_ff @(posedge clk) begin
        if (debug_finish) begin
            dbg_rdata <= debug_data[0] | debug_data[1] | debug_data[2] | debug_data[3];
        end
    end

    assign iss_dbg_wait = debug_waiting;

endmodule
