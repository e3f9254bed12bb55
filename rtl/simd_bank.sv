// SIMD register bank

module simd_bank #(
    parameter int STAGING_ROWS = 2,
    parameter int BANK = 0
) (
    input  logic                                clk,
    input  logic                                reset_n,
    input  logic                                scan_en,
    input  logic [1:0]                          phase,

    input  logic                                plan_row,
    input  logic                                plan_slot0_row,
    input  logic [2:0]                          plan_busy,
    input  logic [2:0][6:0]                     plan_address,
    input  logic [2:0]                          plan_bypass,
    input  logic                                plan_debug,
    input  logic [1:0]                          plan_debug_bank,
    input  logic                                plan_write,
    input  logic [6:0]                          plan_dst,
    input  logic [15:0]                         plan_mask,
    input  logic                                plan_same,
    input  logic [2:0]                          plan_old,

    input  logic                                dbg_write,
    input  logic [3:0]                          dbg_lane,
    input  logic [31:0]                         dbg_wdata,
    output logic                                debug_done,
    output logic [31:0]                         debug_data,

    input  logic [511:0]                        res_data,

    input  logic                                hold_read_request,
    input  logic                                hold_write_request,
    input  logic [6:0]                          hold_reg,
    input  logic [511:0]                        hold_data,
    output logic                                hold_read_grant,
    output logic                                hold_write_grant,
    output logic                                hold_row_written,

    input  logic                                store_read_request,
    input  logic [6:0]                          store_reg,
    output logic                                store_read_grant,

    output logic [511:0]                        read_data,
    output logic [STAGING_ROWS-1:0][2:0][511:0] stage_data,
    output logic [15:0]                         last_mask
);

    localparam logic [1:0] OFFSET = 2'(BANK + 1);
    localparam logic [1:0] NUMBER = 2'(BANK);

    logic [1:0]   slot;
    logic [3:0]   slot_hot;
    logic         read_slot;
    logic         write_slot;
    logic         debug_here;
    logic         busy_now;
    logic         bypass_now;
    logic [6:0]   address_now;
    logic [2:0]   row_of_slot;

    logic         free_slot;
    logic         read_access;
    logic         write_access;
    logic [6:0]   access_address;
    logic         enable_low;
    logic         enable_high;
    logic [511:0] write_data;
    logic [511:0] low_data;
    logic [511:0] high_data;

    logic         take_low;
    logic         take_high;
    logic         take_write;

    logic         last_write;
    logic [6:0]   last_dst;
    logic         last_same;
    logic         last_row;
    logic [2:0]   last_old;

    logic         merge_now;
    logic         debug_merge;
    logic         debug_store;
    logic [15:0]  lane_hot;
    logic         write_enable;
    logic [15:0]  take_result;
    logic [15:0]  take_self;
    logic [15:0]  take_wdata;
    logic [STAGING_ROWS-1:0][2:0][15:0] take_stage;
    logic [511:0] merged;
    logic         write_clock_west;
    logic         write_clock_east;
    logic [255:0] write_west;
    logic [255:0] write_east;
    logic [511:0] write_row;
    logic         write_valid;
    logic [6:0]   write_dst;
    logic         debug_read;
    logic [31:0]  lane_data;

    // Decode the slot of this bank
    assign slot = phase - OFFSET;
    assign slot_hot = {slot == 2'd3, slot == 2'd2, slot == 2'd1, slot == 2'd0};
    assign read_slot = ~slot_hot[3];
    assign write_slot = slot_hot[3];
    assign debug_here = plan_debug & (plan_debug_bank == NUMBER);
    assign busy_now = |(slot_hot[2:0] & (plan_busy | {2'b00, debug_here}));
    assign bypass_now = |(slot_hot[2:0] & plan_bypass);
    assign address_now = ({7{slot_hot[0]}} & plan_address[0])
                       | ({7{slot_hot[1]}} & plan_address[1])
                       | ({7{slot_hot[2]}} & plan_address[2]);
    assign row_of_slot = {plan_row, plan_row, plan_slot0_row};

    // Grant free slots to returns and stores
    assign free_slot = read_slot & ~busy_now;
    assign hold_read_grant = free_slot & hold_read_request;
    assign store_read_grant = free_slot & ~hold_read_request & store_read_request;
    assign hold_write_grant = write_slot & ~write_valid & hold_write_request;

    // Flag a write of the held quarter's row
    assign hold_row_written = write_slot & write_valid & (write_dst == hold_reg);

    // Drive the macros
    assign read_access = busy_now | hold_read_grant | store_read_grant;
    assign write_access = (write_slot & write_valid) | hold_write_grant;
    assign access_address = write_slot ? (write_valid ? write_dst : hold_reg)
                          : busy_now ? address_now
                          : hold_read_request ? hold_reg : store_reg;
    assign enable_low = (read_access | write_access) & ~access_address[6];
    assign enable_high = (read_access | write_access) & access_address[6];
    assign write_data = write_valid ? write_row : hold_data;

    sram_64x256 u_sram_lo_west (
        .clk        (clk),
        .enable     (enable_low),
        .write      (write_access),
        .address    (access_address[5:0]),
        .write_data (write_data[255:0]),
        .read_data  (low_data[255:0])
    );

    sram_64x256 u_sram_lo_east (
        .clk        (clk),
        .enable     (enable_low),
        .write      (write_access),
        .address    (access_address[5:0]),
        .write_data (write_data[511:256]),
        .read_data  (low_data[511:256])
    );

    sram_64x256 u_sram_hi_west (
        .clk        (clk),
        .enable     (enable_high),
        .write      (write_access),
        .address    (access_address[5:0]),
        .write_data (write_data[255:0]),
        .read_data  (high_data[255:0])
    );

    sram_64x256 u_sram_hi_east (
        .clk        (clk),
        .enable     (enable_high),
        .write      (write_access),
        .address    (access_address[5:0]),
        .write_data (write_data[511:256]),
        .read_data  (high_data[511:256])
    );

    // Select the read capture
    always_ff @(posedge clk) begin
        take_low <= read_access & ~access_address[6] & ~bypass_now;
        take_high <= read_access & access_address[6] & ~bypass_now;
        take_write <= read_slot & bypass_now;
    end

    assign read_data = ({512{take_low}} & low_data)
                     | ({512{take_high}} & high_data)
                     | ({512{take_write}} & write_row);

    // Capture the staging rows
    for (genvar r = 0; r < STAGING_ROWS; r++) begin : g_row
        for (genvar k = 0; k < 3; k++) begin : g_slot
            logic         enable;
            logic         clock_west;
            logic         clock_east;
            logic [255:0] west;
            logic [255:0] east;

            always_ff @(posedge clk) begin
                enable <= slot_hot[k] & busy_now & (row_of_slot[k] == (r != 0));
            end

            clock_gate u_gate_west (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (clock_west)
            );

            clock_gate u_gate_east (
                .clk         (clk),
                .enable      (enable),
                .test_enable (scan_en),
                .gated_clk   (clock_east)
            );

            always_ff @(posedge clock_west) begin
                west <= read_data[255:0];
            end

            always_ff @(posedge clock_east) begin
                east <= read_data[511:256];
            end

            assign stage_data[r][k] = {east, west};
        end
    end

    // Keep the operation of the last window
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_write <= 1'b0;
        end else if (write_slot) begin
            last_write <= plan_write;
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot) begin
            last_dst <= plan_dst;
            last_mask <= plan_mask;
            last_same <= plan_same;
            last_row <= plan_row;
            last_old <= plan_old;
        end
    end

    // Register the write register selects
    assign merge_now = write_slot & last_write;
    assign debug_merge = slot_hot[1] & debug_here & dbg_write;
    assign debug_store = slot_hot[2] & debug_here & dbg_write;

    for (genvar l = 0; l < 16; l++) begin : g_lane
        assign lane_hot[l] = dbg_lane == 4'(l);
    end

    always_ff @(posedge clk) begin
        write_enable <= merge_now | debug_merge;
        take_result <= {16{merge_now}} & last_mask;
        take_self <= {16{merge_now & last_same}} & ~last_mask;
        take_wdata <= {16{debug_merge}} & lane_hot;
    end

    for (genvar r = 0; r < STAGING_ROWS; r++) begin : g_merge_row
        for (genvar k = 0; k < 3; k++) begin : g_merge_slot
            localparam bit DEBUG_SOURCE = (r == 0) && (k == 0);

            always_ff @(posedge clk) begin
                take_stage[r][k] <= ({16{merge_now & ~last_same & (last_row == (r != 0)) & last_old[k]}} & ~last_mask)
                                  | ({16{debug_merge & DEBUG_SOURCE}} & ~lane_hot);
            end
        end
    end

    // Merge into the write register
    always_comb begin
        for (int l = 0; l < 16; l++) begin
            merged[32*l +: 32] = ({32{take_result[l]}} & res_data[32*l +: 32])
                               | ({32{take_self[l]}} & write_row[32*l +: 32])
                               | ({32{take_wdata[l]}} & dbg_wdata);
            for (int r = 0; r < STAGING_ROWS; r++) begin
                for (int k = 0; k < 3; k++) begin
                    merged[32*l +: 32] = merged[32*l +: 32] | ({32{take_stage[r][k][l]}} & stage_data[r][k][32*l +: 32]);
                end
            end
        end
    end

    clock_gate u_gate_write_west (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clock_west)
    );

    clock_gate u_gate_write_east (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clock_east)
    );

    always_ff @(posedge write_clock_west) begin
        write_west <= merged[255:0];
    end

    always_ff @(posedge write_clock_east) begin
        write_east <= merged[511:256];
    end

    assign write_row = {write_east, write_west};

    // Track the write register destination
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else if (write_slot) begin
            write_valid <= last_write;
        end else if (debug_store) begin
            write_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot) begin
            write_dst <= last_dst;
        end else if (debug_store) begin
            write_dst <= plan_address[0];
        end
    end

    // Read the debug lane
    // The lane is registered here, in the write slot, so the sequencer's capture of dbg_rdata
    // starts from registers and not from the slot decode.
    assign debug_read = write_slot & debug_here;

    always_comb begin
        lane_data = 32'd0;
        for (int l = 0; l < 16; l++) begin
            lane_data = lane_data | ({32{debug_read & lane_hot[l]}} & stage_data[0][0][32*l +: 32]);
        end
    end

    always_ff @(posedge clk) begin
        debug_done <= debug_read;
        debug_data <= lane_data;
    end

endmodule
