// Partner relay

module simd_relay (
    input  logic [187:0] rly_iss_in,
    output logic [187:0] rly_iss_out,
    input  logic [41:0]  rly_rep_in,
    output logic [41:0]  rly_rep_out,

    input  logic         ret_valid,
    input  logic [1:0]   ret_simd,
    input  logic [6:0]   ret_reg,
    input  logic [1:0]   ret_quarter,
    input  logic [15:0]  ret_mask,
    input  logic [511:0] ret_data,
    output logic [539:0] rly_ret_out,
    input  logic         rly_ret_ready_in,
    output logic         rly_ret_ready_out,

    input  logic [539:0] rly_st_in,
    output logic [539:0] rly_st_out,
    input  logic         rly_st_ready_in,
    output logic         rly_st_ready_out
);

    // Pass the issue and report groups
    assign rly_iss_out = rly_iss_in;
    assign rly_rep_out = rly_rep_in;

    // Pass the row return bus west
    assign rly_ret_out = {ret_valid, ret_simd, ret_reg, ret_quarter, ret_mask, ret_data};
    assign rly_ret_ready_out = rly_ret_ready_in;

    // Pass the store port east
    assign rly_st_out = rly_st_in;
    assign rly_st_ready_out = rly_st_ready_in;

endmodule
