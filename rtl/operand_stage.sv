// Operand stage

module operand_stage #(
    parameter int STAGING_ROWS = 2
) (
    input  logic                                     clk,
    input  logic                                     reset_n,
    input  logic [1:0]                               phase,

    input  logic [3:0]                               plan_alu,
    input  logic [3:0][2:0]                          plan_use,
    input  logic [3:0][2:0]                          plan_scalar,
    input  logic [3:0][2:0]                          plan_forward,
    input  logic [3:0]                               plan_row,
    input  logic [3:0][15:0]                         last_mask,
    input  logic [3:0][STAGING_ROWS-1:0][2:0][511:0] stage_data,

    input  logic [31:0]                              iss_sdata,
    input  logic                                     res_valid,
    input  logic [511:0]                             res_data,

    output logic                                     opd_valid,
    output logic [1:0]                               opd_quarter,
    output logic [511:0]                             opd_src0,
    output logic [511:0]                             opd_src1,
    output logic [511:0]                             opd_src2,
    output logic                                     iss_res_err
);

    logic        bank_alu;
    logic [2:0]  bank_use;
    logic [2:0]  bank_scalar;
    logic [2:0]  bank_forward;
    logic        bank_row;
    logic [15:0] bank_mask;
    logic [2:0][15:0] from_result;

    logic [2:0][15:0] select_result;
    logic [2:0][15:0] select_scalar;
    logic [2:0][3:0][STAGING_ROWS-1:0][15:0] select_stage;
    logic        select_valid;
    logic [1:0]  select_quarter;

    logic [31:0] scalar_value;
    logic [31:0] scalar_operand;
    logic [2:0][511:0] operand;
    logic [2:0][511:0] operand_next;
    logic [4*STAGING_ROWS:0][1535:0] chain;
    logic [2:0]  expected;

    // Pick the bank delivered next
    // Bank q is in its write slot when the phase equals q, one cycle before its operands are taken.
    assign bank_alu = plan_alu[phase];
    assign bank_use = plan_use[phase];
    assign bank_scalar = plan_scalar[phase];
    assign bank_forward = plan_forward[phase];
    assign bank_row = plan_row[phase];
    assign bank_mask = last_mask[phase];

    for (genvar k = 0; k < 3; k++) begin : g_operand
        assign from_result[k] = {16{bank_use[k] & bank_forward[k]}} & bank_mask;
    end

    // Hold the scalar value for four quarters
    always_ff @(posedge clk) begin
        if (phase == 2'd2) begin
            scalar_value <= iss_sdata;
        end
        if (phase == 2'd0) begin
            scalar_operand <= scalar_value;
        end
    end

    // Keep one scalar select register for each lane
    // Each copy drives only its own lane's multiplexers. The copies sit in modules of their own
    // so that synthesis does not merge them.
    for (genvar k = 0; k < 3; k++) begin : g_scalar_select
        for (genvar l = 0; l < 16; l++) begin : g_lane
            select_register u_select (
                .clk    (clk),
                .select (bank_scalar[k]),
                .copy   (select_scalar[k][l])
            );
        end
    end

    // Register the selects
    always_ff @(posedge clk) begin
        select_result <= from_result;
        for (int k = 0; k < 3; k++) begin
            for (int q = 0; q < 4; q++) begin
                for (int r = 0; r < STAGING_ROWS; r++) begin
                    select_stage[k][q][r] <= {16{(phase == 2'(q)) & bank_use[k] & (bank_row == (r != 0))}} & ~from_result[k];
                end
            end
        end
        select_quarter <= phase;
    end

    // Chain the staged data from bank 3 to bank 0
    // Each stage is kept apart through synthesis, so that it is placed beside its bank and only
    // one bus per lane half runs north through the channels, not one from every bank.
    for (genvar q = 3; q >= 0; q--) begin : g_stage_bank
        for (genvar r = 0; r < STAGING_ROWS; r++) begin : g_row
            localparam int STAGE = (3 - q) * STAGING_ROWS + r;

            select_chain #(
                .LANES     (48),
                .LANE_BITS (32),
                .FIRST     (STAGE == 0)
            ) u_chain (
                .chain_in  (chain[STAGE]),
                .select    ({select_stage[2][q][r], select_stage[1][q][r], select_stage[0][q][r]}),
                .data      ({stage_data[q][r][2], stage_data[q][r][1], stage_data[q][r][0]}),
                .chain_out (chain[STAGE + 1])
            );
        end
    end

    assign chain[0] = '0;

    // Add the result and scalar lanes
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int l = 0; l < 16; l++) begin
                operand_next[k][32*l +: 32] = chain[4 * STAGING_ROWS][512*k + 32*l +: 32]
                                            | ({32{select_result[k][l]}} & res_data[32*l +: 32])
                                            | ({32{select_scalar[k][l]}} & scalar_operand);
            end
        end
    end

    // Register the operands
    always_ff @(posedge clk) begin
        operand <= operand_next;
        opd_quarter <= select_quarter;
    end

    assign opd_src0 = operand[0];
    assign opd_src1 = operand[1];
    assign opd_src2 = operand[2];

    // Check the result cycles
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
            opd_valid <= 1'b0;
            expected <= 3'b000;
            iss_res_err <= 1'b0;
        end else begin
            select_valid <= bank_alu;
            opd_valid <= select_valid;
            expected <= {expected[1:0], opd_valid};
            iss_res_err <= res_valid ^ expected[2];
        end
    end

endmodule
