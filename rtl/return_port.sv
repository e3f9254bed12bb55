// Load return holding register

module return_port (
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,
    input  logic [1:0]           phase,
    input  logic [1:0]           simd_id,

    input  logic                 ret_valid,
    input  logic [1:0]           ret_simd,
    input  logic [6:0]           ret_reg,
    input  logic [1:0]           ret_quarter,
    input  logic [15:0]          ret_mask,
    input  logic [511:0]         ret_data,
    output logic                 ret_ready,

    input  logic [9:0]           pending_use,
    input  logic [9:0][6:0]      pending_reg,

    output logic [3:0]           read_request,
    output logic [3:0]           write_request,
    input  logic [3:0]           read_grant,
    input  logic [3:0]           write_grant,
    input  logic [3:0]           row_written,
    input  logic [3:0][511:0]    bank_data,
    output logic [6:0]           hold_reg,
    output logic [511:0]         hold_data,

    output logic                 iss_ret_done,
    output logic                 slot_wait
);

    logic            take;
    logic            read_granted;
    logic            write_granted;
    logic            hold_valid;
    logic [1:0]      hold_bank;
    logic [15:0]     hold_mask;
    logic            hold_partial;
    logic            hold_merged;
    logic            merge_stale;
    logic            merge_capture;
    logic            hold_clear;
    logic [6:0]      next_reg;
    logic [9:0]      pending_match;
    logic [3:0]      bank_hot;
    logic [2:0]      wait_count;

    logic [15:0]     merge_self;
    logic [3:0][15:0] merge_bank;
    logic [511:0]    hold_next;
    logic [4:0][511:0] chain;
    logic            hold_enable;
    logic            hold_clock_west;
    logic            hold_clock_east;
    logic [255:0]    hold_west;
    logic [255:0]    hold_east;

    // Take a quarter from the row return bus
    assign take = ret_valid & (ret_simd == simd_id) & ret_ready;
    assign read_granted = |read_grant;
    assign write_granted = |write_grant;

    // Read the old row again after a write of that row
    // A debug write can land between the old-row read and the quarter's write, and the merged
    // row would then put the lanes outside the mask back to their earlier value.
    assign merge_stale = |(row_written & bank_hot);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            hold_valid <= 1'b0;
            hold_merged <= 1'b0;
            merge_capture <= 1'b0;
            ret_ready <= 1'b0;
            iss_ret_done <= 1'b0;
        end else begin
            hold_valid <= take | (hold_valid & ~write_granted);
            hold_merged <= ~take & ~merge_stale & (hold_merged | merge_capture);
            merge_capture <= read_granted;
            ret_ready <= ~take & ~(hold_valid & ~write_granted);
            iss_ret_done <= write_granted;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            hold_reg <= ret_reg;
            hold_bank <= ret_quarter;
            hold_mask <= ret_mask;
            hold_partial <= ~&ret_mask;
        end
    end

    // Hold the quarter behind earlier operations
    // The quarter waits while an operation captured before it still has to read or write its
    // register, so that it lands after every operation issued before it. The check is registered
    // and looks at the bus while the holding register is free, because the issue rules keep
    // operations captured after the quarter away from its register.
    assign next_reg = hold_valid ? hold_reg : ret_reg;

    for (genvar i = 0; i < 10; i++) begin : g_pending
        assign pending_match[i] = pending_use[i] & (pending_reg[i] == next_reg);
    end

    always_ff @(posedge clk) begin
        hold_clear <= ~|pending_match;
    end

    // Request slots of the quarter's bank
    for (genvar q = 0; q < 4; q++) begin : g_bank
        assign bank_hot[q] = hold_bank == 2'(q);
    end

    assign read_request = {4{hold_valid & hold_partial & ~hold_merged & ~merge_capture & hold_clear}} & bank_hot;
    assign write_request = {4{hold_valid & (~hold_partial | hold_merged) & hold_clear}} & bank_hot;

    // Merge the old row under the mask
    always_ff @(posedge clk) begin
        merge_self <= {16{read_granted}} & hold_mask;
        for (int q = 0; q < 4; q++) begin
            merge_bank[q] <= {16{read_grant[q]}} & ~hold_mask;
        end
    end

    // Chain the old rows from bank 3 to bank 0
    // Each stage is kept apart through synthesis and placed beside its bank.
    for (genvar q = 3; q >= 0; q--) begin : g_chain
        select_chain #(
            .LANES     (16),
            .LANE_BITS (32),
            .FIRST     (q == 3)
        ) u_chain (
            .chain_in  (chain[3 - q]),
            .select    (merge_bank[q]),
            .data      (bank_data[q]),
            .chain_out (chain[4 - q])
        );
    end

    assign chain[0] = '0;

    always_comb begin
        for (int l = 0; l < 16; l++) begin
            hold_next[32*l +: 32] = chain[4][32*l +: 32]
                                  | ({32{~merge_capture}} & ret_data[32*l +: 32])
                                  | ({32{merge_self[l]}} & hold_data[32*l +: 32]);
        end
    end

    // Load the bus whenever the register is free
    // The gate enable then comes from registers alone, since the bus fields arrive late in the
    // cycle and the gate's clock pin sits early in the tree. A load that is not taken leaves
    // hold_valid low, so its data is never used.
    assign hold_enable = ret_ready | merge_capture;

    clock_gate u_gate_west (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clock_west)
    );

    clock_gate u_gate_east (
        .clk         (clk),
        .enable      (hold_enable),
        .test_enable (scan_en),
        .gated_clk   (hold_clock_east)
    );

    always_ff @(posedge hold_clock_west) begin
        hold_west <= hold_next[255:0];
    end

    always_ff @(posedge hold_clock_east) begin
        hold_east <= hold_next[511:256];
    end

    assign hold_data = {hold_east, hold_west};

    // Count windows without a slot
    always_ff @(posedge clk) begin
        if (!hold_valid) begin
            wait_count <= 3'd0;
        end else if ((phase == 2'd0) & ~wait_count[2]) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    assign slot_wait = wait_count[2];

endmodule
