// SIMD vector register partition

module vrf_simd #(
    parameter int STAGING_ROWS = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [39:0]  scan_in,
    output logic [39:0]  scan_out,
    input  logic [1:0]   simd_id,

    input  logic         iss_valid,
    input  logic         iss_store,
    input  logic [1:0]   iss_nsrc,
    input  logic [6:0]   iss_src0,
    input  logic [6:0]   iss_src1,
    input  logic [6:0]   iss_src2,
    input  logic [2:0]   iss_scalar,
    input  logic         iss_wr,
    input  logic [6:0]   iss_dst,
    input  logic [63:0]  iss_mask,
    input  logic [7:0]   iss_tag,
    input  logic         iss_link,
    input  logic [31:0]  iss_sdata,
    output logic         iss_active,
    output logic         iss_window,
    output logic         iss_slot_wait,
    output logic         iss_dbg_wait,
    output logic         iss_ret_done,
    output logic         iss_st_done,
    output logic         iss_drop,
    output logic         iss_res_err,

    input  logic         dbg_req,
    input  logic         dbg_write,
    input  logic [6:0]   dbg_reg,
    input  logic [5:0]   dbg_lane,
    input  logic [31:0]  dbg_wdata,
    output logic         dbg_ack,
    output logic         dbg_err,
    output logic [31:0]  dbg_rdata,

    output logic         opd_valid,
    output logic [1:0]   opd_quarter,
    output logic [511:0] opd_src0,
    output logic [511:0] opd_src1,
    output logic [511:0] opd_src2,
    input  logic         res_valid,
    input  logic [511:0] res_data,

    input  logic         ret_valid,
    input  logic [1:0]   ret_simd,
    input  logic [6:0]   ret_reg,
    input  logic [1:0]   ret_quarter,
    input  logic [15:0]  ret_mask,
    input  logic [511:0] ret_data,
    output logic         ret_ready,

    output logic         st_valid,
    output logic [7:0]   st_tag,
    output logic [1:0]   st_quarter,
    output logic         st_link,
    output logic [15:0]  st_mask,
    output logic [511:0] st_data,
    input  logic         st_ready,

    input  logic [187:0] rly_iss_in,
    output logic [187:0] rly_iss_out,
    input  logic [41:0]  rly_rep_in,
    output logic [41:0]  rly_rep_out,
    output logic [539:0] rly_ret_out,
    input  logic         rly_ret_ready_in,
    output logic         rly_ret_ready_out,
    input  logic [539:0] rly_st_in,
    output logic [539:0] rly_st_out,
    input  logic         rly_st_ready_in,
    output logic         rly_st_ready_out
);

    logic                                     reset_n;
    logic [1:0]                               phase;

    logic [3:0]                               plan_alu;
    logic [3:0][2:0]                          plan_use;
    logic [3:0][2:0]                          plan_scalar;
    logic [3:0][2:0]                          plan_forward;
    logic [3:0]                               plan_row;
    logic [3:0]                               plan_slot0_row;
    logic [3:0][2:0]                          plan_busy;
    logic [3:0][2:0][6:0]                     plan_address;
    logic [3:0][2:0]                          plan_bypass;
    logic [3:0]                               plan_debug;
    logic [3:0][1:0]                          plan_debug_bank;
    logic [3:0]                               plan_write;
    logic [3:0][6:0]                          plan_dst;
    logic [3:0][15:0]                         plan_mask;
    logic [3:0]                               plan_same;
    logic [3:0][2:0]                          plan_old;

    logic [9:0]                               pending_use;
    logic [9:0][6:0]                          pending_reg;
    logic [3:0]                               debug_done;
    logic [3:0][31:0]                         debug_data;
    logic [3:0][511:0]                        read_data;
    logic [3:0][STAGING_ROWS-1:0][2:0][511:0] stage_data;
    logic [3:0][15:0]                         last_mask;

    logic [3:0]                               hold_read_request;
    logic [3:0]                               hold_write_request;
    logic [3:0]                               hold_read_grant;
    logic [3:0]                               hold_write_grant;
    logic [3:0]                               hold_row_written;
    logic [6:0]                               hold_reg;
    logic [511:0]                             hold_data;
    logic                                     hold_wait;

    logic                                     store_full;
    logic                                     store_push;
    logic                                     store_ripe;
    logic [3:0]                               store_read_request;
    logic [3:0]                               store_read_grant;
    logic [6:0]                               store_reg;
    logic                                     store_wait;

    logic                                     debug_req;
    logic                                     debug_write;
    logic [6:0]                               debug_reg;
    logic [5:0]                               debug_lane;
    logic [31:0]                              debug_wdata;

    // Register the debug request
    // The request fields come from the far west edge and reach all four banks, so they are
    // registered once here. They are held from dbg_req until dbg_ack, and a debug access waits
    // for empty windows anyway, so the extra cycle changes nothing at the ports.
    always_ff @(posedge clk) begin
        debug_req <= dbg_req;
        debug_write <= dbg_write;
        debug_reg <= dbg_reg;
        debug_lane <= dbg_lane;
        debug_wdata <= dbg_wdata;
    end

    // Tie the scan outputs low, since the chains are stitched after synthesis
    assign scan_out = 40'd0;

    simd_sequencer #(
        .STAGING_ROWS (STAGING_ROWS)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .reset_n         (reset_n),
        .phase           (phase),
        .iss_valid       (iss_valid),
        .iss_store       (iss_store),
        .iss_nsrc        (iss_nsrc),
        .iss_src0        (iss_src0),
        .iss_src1        (iss_src1),
        .iss_src2        (iss_src2),
        .iss_scalar      (iss_scalar),
        .iss_wr          (iss_wr),
        .iss_dst         (iss_dst),
        .iss_mask        (iss_mask),
        .iss_active      (iss_active),
        .iss_window      (iss_window),
        .iss_dbg_wait    (iss_dbg_wait),
        .iss_drop        (iss_drop),
        .dbg_req         (debug_req),
        .dbg_reg         (debug_reg),
        .dbg_bank        (debug_lane[5:4]),
        .dbg_ack         (dbg_ack),
        .dbg_err         (dbg_err),
        .dbg_rdata       (dbg_rdata),
        .debug_done      (debug_done),
        .debug_data      (debug_data),
        .store_full      (store_full),
        .store_push      (store_push),
        .store_ripe      (store_ripe),
        .pending_use     (pending_use),
        .pending_reg     (pending_reg),
        .plan_alu        (plan_alu),
        .plan_use        (plan_use),
        .plan_scalar     (plan_scalar),
        .plan_forward    (plan_forward),
        .plan_row        (plan_row),
        .plan_slot0_row  (plan_slot0_row),
        .plan_busy       (plan_busy),
        .plan_address    (plan_address),
        .plan_bypass     (plan_bypass),
        .plan_debug      (plan_debug),
        .plan_debug_bank (plan_debug_bank),
        .plan_write      (plan_write),
        .plan_dst        (plan_dst),
        .plan_mask       (plan_mask),
        .plan_same       (plan_same),
        .plan_old        (plan_old)
    );

    simd_bank #(
        .STAGING_ROWS (STAGING_ROWS),
        .BANK         (0)
    ) u_bank0 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .phase              (phase),
        .plan_row           (plan_row[0]),
        .plan_slot0_row     (plan_slot0_row[0]),
        .plan_busy          (plan_busy[0]),
        .plan_address       (plan_address[0]),
        .plan_bypass        (plan_bypass[0]),
        .plan_debug         (plan_debug[0]),
        .plan_debug_bank    (plan_debug_bank[0]),
        .plan_write         (plan_write[0]),
        .plan_dst           (plan_dst[0]),
        .plan_mask          (plan_mask[0]),
        .plan_same          (plan_same[0]),
        .plan_old           (plan_old[0]),
        .dbg_write          (debug_write),
        .dbg_lane           (debug_lane[3:0]),
        .dbg_wdata          (debug_wdata),
        .debug_done         (debug_done[0]),
        .debug_data         (debug_data[0]),
        .res_data           (res_data),
        .hold_read_request  (hold_read_request[0]),
        .hold_write_request (hold_write_request[0]),
        .hold_reg           (hold_reg),
        .hold_data          (hold_data),
        .hold_read_grant    (hold_read_grant[0]),
        .hold_write_grant   (hold_write_grant[0]),
        .hold_row_written   (hold_row_written[0]),
        .store_read_request (store_read_request[0]),
        .store_reg          (store_reg),
        .store_read_grant   (store_read_grant[0]),
        .read_data          (read_data[0]),
        .stage_data         (stage_data[0]),
        .last_mask          (last_mask[0])
    );

    simd_bank #(
        .STAGING_ROWS (STAGING_ROWS),
        .BANK         (1)
    ) u_bank1 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .phase              (phase),
        .plan_row           (plan_row[1]),
        .plan_slot0_row     (plan_slot0_row[1]),
        .plan_busy          (plan_busy[1]),
        .plan_address       (plan_address[1]),
        .plan_bypass        (plan_bypass[1]),
        .plan_debug         (plan_debug[1]),
        .plan_debug_bank    (plan_debug_bank[1]),
        .plan_write         (plan_write[1]),
        .plan_dst           (plan_dst[1]),
        .plan_mask          (plan_mask[1]),
        .plan_same          (plan_same[1]),
        .plan_old           (plan_old[1]),
        .dbg_write          (debug_write),
        .dbg_lane           (debug_lane[3:0]),
        .dbg_wdata          (debug_wdata),
        .debug_done         (debug_done[1]),
        .debug_data         (debug_data[1]),
        .res_data           (res_data),
        .hold_read_request  (hold_read_request[1]),
        .hold_write_request (hold_write_request[1]),
        .hold_reg           (hold_reg),
        .hold_data          (hold_data),
        .hold_read_grant    (hold_read_grant[1]),
        .hold_write_grant   (hold_write_grant[1]),
        .hold_row_written   (hold_row_written[1]),
        .store_read_request (store_read_request[1]),
        .store_reg          (store_reg),
        .store_read_grant   (store_read_grant[1]),
        .read_data          (read_data[1]),
        .stage_data         (stage_data[1]),
        .last_mask          (last_mask[1])
    );

    simd_bank #(
        .STAGING_ROWS (STAGING_ROWS),
        .BANK         (2)
    ) u_bank2 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .phase              (phase),
        .plan_row           (plan_row[2]),
        .plan_slot0_row     (plan_slot0_row[2]),
        .plan_busy          (plan_busy[2]),
        .plan_address       (plan_address[2]),
        .plan_bypass        (plan_bypass[2]),
        .plan_debug         (plan_debug[2]),
        .plan_debug_bank    (plan_debug_bank[2]),
        .plan_write         (plan_write[2]),
        .plan_dst           (plan_dst[2]),
        .plan_mask          (plan_mask[2]),
        .plan_same          (plan_same[2]),
        .plan_old           (plan_old[2]),
        .dbg_write          (debug_write),
        .dbg_lane           (debug_lane[3:0]),
        .dbg_wdata          (debug_wdata),
        .debug_done         (debug_done[2]),
        .debug_data         (debug_data[2]),
        .res_data           (res_data),
        .hold_read_request  (hold_read_request[2]),
        .hold_write_request (hold_write_request[2]),
        .hold_reg           (hold_reg),
        .hold_data          (hold_data),
        .hold_read_grant    (hold_read_grant[2]),
        .hold_write_grant   (hold_write_grant[2]),
        .hold_row_written   (hold_row_written[2]),
        .store_read_request (store_read_request[2]),
        .store_reg          (store_reg),
        .store_read_grant   (store_read_grant[2]),
        .read_data          (read_data[2]),
        .stage_data         (stage_data[2]),
        .last_mask          (last_mask[2])
    );

    simd_bank #(
        .STAGING_ROWS (STAGING_ROWS),
        .BANK         (3)
    ) u_bank3 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .phase              (phase),
        .plan_row           (plan_row[3]),
        .plan_slot0_row     (plan_slot0_row[3]),
        .plan_busy          (plan_busy[3]),
        .plan_address       (plan_address[3]),
        .plan_bypass        (plan_bypass[3]),
        .plan_debug         (plan_debug[3]),
        .plan_debug_bank    (plan_debug_bank[3]),
        .plan_write         (plan_write[3]),
        .plan_dst           (plan_dst[3]),
        .plan_mask          (plan_mask[3]),
        .plan_same          (plan_same[3]),
        .plan_old           (plan_old[3]),
        .dbg_write          (debug_write),
        .dbg_lane           (debug_lane[3:0]),
        .dbg_wdata          (debug_wdata),
        .debug_done         (debug_done[3]),
        .debug_data         (debug_data[3]),
        .res_data           (res_data),
        .hold_read_request  (hold_read_request[3]),
        .hold_write_request (hold_write_request[3]),
        .hold_reg           (hold_reg),
        .hold_data          (hold_data),
        .hold_read_grant    (hold_read_grant[3]),
        .hold_write_grant   (hold_write_grant[3]),
        .hold_row_written   (hold_row_written[3]),
        .store_read_request (store_read_request[3]),
        .store_reg          (store_reg),
        .store_read_grant   (store_read_grant[3]),
        .read_data          (read_data[3]),
        .stage_data         (stage_data[3]),
        .last_mask          (last_mask[3])
    );

    operand_stage #(
        .STAGING_ROWS (STAGING_ROWS)
    ) u_operand (
        .clk          (clk),
        .reset_n      (reset_n),
        .phase        (phase),
        .plan_alu     (plan_alu),
        .plan_use     (plan_use),
        .plan_scalar  (plan_scalar),
        .plan_forward (plan_forward),
        .plan_row     (plan_row),
        .last_mask    (last_mask),
        .stage_data   (stage_data),
        .iss_sdata    (iss_sdata),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .opd_valid    (opd_valid),
        .opd_quarter  (opd_quarter),
        .opd_src0     (opd_src0),
        .opd_src1     (opd_src1),
        .opd_src2     (opd_src2),
        .iss_res_err  (iss_res_err)
    );

    return_port u_return (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .phase         (phase),
        .simd_id       (simd_id),
        .ret_valid     (ret_valid),
        .ret_simd      (ret_simd),
        .ret_reg       (ret_reg),
        .ret_quarter   (ret_quarter),
        .ret_mask      (ret_mask),
        .ret_data      (ret_data),
        .ret_ready     (ret_ready),
        .pending_use   (pending_use),
        .pending_reg   (pending_reg),
        .read_request  (hold_read_request),
        .write_request (hold_write_request),
        .read_grant    (hold_read_grant),
        .write_grant   (hold_write_grant),
        .row_written   (hold_row_written),
        .bank_data     (read_data),
        .hold_reg      (hold_reg),
        .hold_data     (hold_data),
        .iss_ret_done  (iss_ret_done),
        .slot_wait     (hold_wait)
    );

    store_port u_store (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .phase        (phase),
        .push         (store_push),
        .push_reg     (iss_src0),
        .push_mask    (iss_mask),
        .push_tag     (iss_tag),
        .push_link    (iss_link),
        .ripe         (store_ripe),
        .full         (store_full),
        .read_request (store_read_request),
        .read_grant   (store_read_grant),
        .bank_data    (read_data),
        .store_reg    (store_reg),
        .st_valid     (st_valid),
        .st_tag       (st_tag),
        .st_quarter   (st_quarter),
        .st_link      (st_link),
        .st_mask      (st_mask),
        .st_data      (st_data),
        .st_ready     (st_ready),
        .iss_st_done  (iss_st_done),
        .slot_wait    (store_wait)
    );

    assign iss_slot_wait = hold_wait | store_wait;

    simd_relay u_relay (
        .rly_iss_in        (rly_iss_in),
        .rly_iss_out       (rly_iss_out),
        .rly_rep_in        (rly_rep_in),
        .rly_rep_out       (rly_rep_out),
        .ret_valid         (ret_valid),
        .ret_simd          (ret_simd),
        .ret_reg           (ret_reg),
        .ret_quarter       (ret_quarter),
        .ret_mask          (ret_mask),
        .ret_data          (ret_data),
        .rly_ret_out       (rly_ret_out),
        .rly_ret_ready_in  (rly_ret_ready_in),
        .rly_ret_ready_out (rly_ret_ready_out),
        .rly_st_in         (rly_st_in),
        .rly_st_out        (rly_st_out),
        .rly_st_ready_in   (rly_st_ready_in),
        .rly_st_ready_out  (rly_st_ready_out)
    );

endmodule
