// Bank select chain stage

(* keep_hierarchy *)
module select_chain #(
    parameter int LANES = 16,
    parameter int LANE_BITS = 32,
    parameter bit FIRST = 1'b0
) (
    input  logic [LANES*LANE_BITS-1:0] chain_in,
    input  logic [LANES-1:0]           select,
    input  logic [LANES*LANE_BITS-1:0] data,
    output logic [LANES*LANE_BITS-1:0] chain_out
);

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        if (FIRST) begin : g_first
            assign chain_out[LANE_BITS*l +: LANE_BITS] = {LANE_BITS{select[l]}} & data[LANE_BITS*l +: LANE_BITS];
        end else begin : g_next
            assign chain_out[LANE_BITS*l +: LANE_BITS] = chain_in[LANE_BITS*l +: LANE_BITS]
                                                       | ({LANE_BITS{select[l]}} & data[LANE_BITS*l +: LANE_BITS]);
        end
    end

endmodule
