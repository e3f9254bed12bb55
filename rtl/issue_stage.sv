// Issue stage

module issue_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_phase,

  // Issue port
  input  logic        iss_valid,
  input  logic        iss_store,
  input  logic [1:0]  iss_nsrc,
  input  logic [6:0]  iss_src0,
  input  logic [6:0]  iss_src1,
  input  logic [6:0]  iss_src2,
  input  logic [2:0]  iss_scalar,
  input  logic [7:0]  iss_sgpr,
  input  logic        iss_wr,
  input  logic [6:0]  iss_dst,
  input  logic [63:0] iss_mask,
  input  logic [7:0]  iss_tag,
  input  logic        iss_link,
  output logic        iss_active,
  output logic        iss_window,
  output logic        iss_slot_wait,
  output logic        iss_dbg_wait,
  output logic        iss_ret_done,
  output logic        iss_st_done,

  // Operation to the partition
  output logic        op_valid,
  output logic        op_store,
  output logic [1:0]  op_nsrc,
  output logic [6:0]  op_src0,
  output logic [6:0]  op_src1,
  output logic [6:0]  op_src2,
  output logic [2:0]  op_scalar,
  output logic        op_wr,
  output logic [6:0]  op_dst,
  output logic [63:0] op_mask,
  output logic [7:0]  op_tag,
  output logic        op_link,
  output logic [31:0] op_sdata,

  // Scalar memory read
  output logic        scalar_read,
  output logic        scalar_read_next,
  output logic [7:0]  scalar_index,
  input  logic [31:0] scalar_rdata,

  // Partition reports
  input  logic        simd_active,
  input  logic        simd_window,
  input  logic        simd_slot_wait,
  input  logic        simd_dbg_wait,
  input  logic        simd_ret_done,
  input  logic        simd_st_done,
  input  logic        simd_drop,
  input  logic        simd_res_err,

  // Status for the control domain
  output logic        status_active,
  output logic [1:0]  drop_events,
  output logic [1:0]  error_events
);

  logic scalar_used;
  logic drop_last;
  logic error_last;

  // Decode a used scalar operand
  assign scalar_used = (iss_scalar[0] && iss_nsrc != 2'd0)
                    || (iss_scalar[1] && iss_nsrc[1])
                    || (iss_scalar[2] && iss_nsrc == 2'd3);

  // Read only for an operation in its window
  // An operation off the window strobe is dropped by the partition, so it must not take the
  // scalar memory from the scalar unit.
  assign scalar_read_next = rst_n && iss_valid && iss_window && !iss_store && scalar_used;

  // Capture the operation at E0
  always_ff @(posedge clk) begin
    op_valid     <= rst_n && iss_valid;
    scalar_read  <= scalar_read_next;
    op_store     <= iss_store;
    op_nsrc      <= iss_nsrc;
    op_src0      <= iss_src0;
    op_src1      <= iss_src1;
    op_src2      <= iss_src2;
    op_scalar    <= iss_scalar;
    op_wr        <= iss_wr;
    op_dst       <= iss_dst;
    op_mask      <= iss_mask;
    op_tag       <= iss_tag;
    op_link      <= iss_link;
    scalar_index <= iss_sgpr;
  end

  // Register the scalar value at E2
  always_ff @(posedge clk) begin
    op_sdata <= scalar_rdata;
  end

  // Register the partition reports
  always_ff @(posedge clk) begin
    iss_active    <= simd_active;
    iss_window    <= simd_window;
    iss_slot_wait <= simd_slot_wait;
    iss_dbg_wait  <= simd_dbg_wait;
    iss_ret_done  <= simd_ret_done;
    iss_st_done   <= simd_st_done;
  end

  // Hand the status to the control domain
  // These registers load only at clk edges without a ctl_clk edge, so each ctl_clk edge sees
  // them stable and counts the pulses of the two cycles before the last load.
  always_ff @(posedge clk) begin
    drop_last  <= simd_drop;
    error_last <= simd_res_err;
    if (!ctl_phase) begin
      status_active <= iss_active;
      drop_events   <= {drop_last, simd_drop};
      error_events  <= {error_last, simd_res_err};
    end
  end

endmodule
