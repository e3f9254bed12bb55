// Balustrade-VRF top

module vrf_top (
  // Clocks, resets and scan
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ctl_rst_n,
  output logic           ctl_phase,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [171:0]   scan_in,
  output logic [171:0]   scan_out,

  // SIMD 0 issue, operand and result ports
  input  logic           iss0_valid,
  input  logic           iss0_store,
  input  logic [1:0]     iss0_nsrc,
  input  logic [6:0]     iss0_src0,
  input  logic [6:0]     iss0_src1,
  input  logic [6:0]     iss0_src2,
  input  logic [2:0]     iss0_scalar,
  input  logic [7:0]     iss0_sgpr,
  input  logic           iss0_wr,
  input  logic [6:0]     iss0_dst,
  input  logic [63:0]    iss0_mask,
  input  logic [7:0]     iss0_tag,
  input  logic           iss0_link,
  output logic           iss0_active,
  output logic           iss0_window,
  output logic           iss0_slot_wait,
  output logic           iss0_dbg_wait,
  output logic           iss0_ret_done,
  output logic           iss0_st_done,
  output logic           opd0_valid,
  output logic [1:0]     opd0_quarter,
  output logic [511:0]   opd0_src0,
  output logic [511:0]   opd0_src1,
  output logic [511:0]   opd0_src2,
  input  logic           res0_valid,
  input  logic [511:0]   res0_data,

  // SIMD 1 issue, operand and result ports
  input  logic           iss1_valid,
  input  logic           iss1_store,
  input  logic [1:0]     iss1_nsrc,
  input  logic [6:0]     iss1_src0,
  input  logic [6:0]     iss1_src1,
  input  logic [6:0]     iss1_src2,
  input  logic [2:0]     iss1_scalar,
  input  logic [7:0]     iss1_sgpr,
  input  logic           iss1_wr,
  input  logic [6:0]     iss1_dst,
  input  logic [63:0]    iss1_mask,
  input  logic [7:0]     iss1_tag,
  input  logic           iss1_link,
  output logic           iss1_active,
  output logic           iss1_window,
  output logic           iss1_slot_wait,
  output logic           iss1_dbg_wait,
  output logic           iss1_ret_done,
  output logic           iss1_st_done,
  output logic           opd1_valid,
  output logic [1:0]     opd1_quarter,
  output logic [511:0]   opd1_src0,
  output logic [511:0]   opd1_src1,
  output logic [511:0]   opd1_src2,
  input  logic           res1_valid,
  input  logic [511:0]   res1_data,

  // SIMD 2 issue, operand and result ports
  input  logic           iss2_valid,
  input  logic           iss2_store,
  input  logic [1:0]     iss2_nsrc,
  input  logic [6:0]     iss2_src0,
  input  logic [6:0]     iss2_src1,
  input  logic [6:0]     iss2_src2,
  input  logic [2:0]     iss2_scalar,
  input  logic [7:0]     iss2_sgpr,
  input  logic           iss2_wr,
  input  logic [6:0]     iss2_dst,
  input  logic [63:0]    iss2_mask,
  input  logic [7:0]     iss2_tag,
  input  logic           iss2_link,
  output logic           iss2_active,
  output logic           iss2_window,
  output logic           iss2_slot_wait,
  output logic           iss2_dbg_wait,
  output logic           iss2_ret_done,
  output logic           iss2_st_done,
  output logic           opd2_valid,
  output logic [1:0]     opd2_quarter,
  output logic [511:0]   opd2_src0,
  output logic [511:0]   opd2_src1,
  output logic [511:0]   opd2_src2,
  input  logic           res2_valid,
  input  logic [511:0]   res2_data,

  // SIMD 3 issue, operand and result ports
  input  logic           iss3_valid,
  input  logic           iss3_store,
  input  logic [1:0]     iss3_nsrc,
  input  logic [6:0]     iss3_src0,
  input  logic [6:0]     iss3_src1,
  input  logic [6:0]     iss3_src2,
  input  logic [2:0]     iss3_scalar,
  input  logic [7:0]     iss3_sgpr,
  input  logic           iss3_wr,
  input  logic [6:0]     iss3_dst,
  input  logic [63:0]    iss3_mask,
  input  logic [7:0]     iss3_tag,
  input  logic           iss3_link,
  output logic           iss3_active,
  output logic           iss3_window,
  output logic           iss3_slot_wait,
  output logic           iss3_dbg_wait,
  output logic           iss3_ret_done,
  output logic           iss3_st_done,
  output logic           opd3_valid,
  output logic [1:0]     opd3_quarter,
  output logic [511:0]   opd3_src0,
  output logic [511:0]   opd3_src1,
  output logic [511:0]   opd3_src2,
  input  logic           res3_valid,
  input  logic [511:0]   res3_data,

  // Scalar unit port
  input  logic           sclr_valid,
  output logic           sclr_ready,
  input  logic [1:0]     sclr_simd,
  input  logic [7:0]     sclr_index,
  input  logic           sclr_write,
  input  logic [31:0]    sclr_wdata,
  output logic           sclr_rvalid,
  output logic [31:0]    sclr_rdata,

  // Memory link
  input  logic           mem_ret_valid,
  output logic           mem_ret_ready,
  input  logic [1:0]     mem_ret_simd,
  input  logic [6:0]     mem_ret_reg,
  input  logic [1:0]     mem_ret_quarter,
  input  logic [15:0]    mem_ret_mask,
  input  logic [511:0]   mem_ret_data,
  output logic           mem_st_valid,
  input  logic           mem_st_ready,
  output logic [1:0]     mem_st_simd,
  output logic [7:0]     mem_st_tag,
  output logic [1:0]     mem_st_quarter,
  output logic [15:0]    mem_st_mask,
  output logic [511:0]   mem_st_data,

  // LDS link
  input  logic           lds_ret_valid,
  output logic           lds_ret_ready,
  input  logic [1:0]     lds_ret_simd,
  input  logic [6:0]     lds_ret_reg,
  input  logic [1:0]     lds_ret_quarter,
  input  logic [15:0]    lds_ret_mask,
  input  logic [511:0]   lds_ret_data,
  output logic           lds_st_valid,
  input  logic           lds_st_ready,
  output logic [1:0]     lds_st_simd,
  output logic [7:0]     lds_st_tag,
  output logic [1:0]     lds_st_quarter,
  output logic [15:0]    lds_st_mask,
  output logic [511:0]   lds_st_data,

  // AXI4-Lite port
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [17:0]    axi_awaddr,
  input  logic [2:0]     axi_awprot,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [17:0]    axi_araddr,
  input  logic [2:0]     axi_arprot,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp
);

  localparam int IssueBits  = 188;
  localparam int ReportBits = 42;
  localparam int BusBits    = 540;

  // Clocks and resets
  logic              ctl_clk;
  logic              core_rst_n;
  logic              core_up;
  logic              ctl_domain_rst_n;
  logic              ctl_stopped;
  logic              ctl_stop;
  logic              ctl_both_low;

  // Operations to the partitions
  logic [3:0]        op_valid;
  logic [3:0]        op_store;
  logic [3:0][1:0]   op_nsrc;
  logic [3:0][6:0]   op_src0;
  logic [3:0][6:0]   op_src1;
  logic [3:0][6:0]   op_src2;
  logic [3:0][2:0]   op_scalar;
  logic [3:0]        op_wr;
  logic [3:0][6:0]   op_dst;
  logic [3:0][63:0]  op_mask;
  logic [3:0][7:0]   op_tag;
  logic [3:0]        op_link;
  logic [3:0][31:0]  op_sdata;

  // Scalar memory reads
  logic [3:0]        scalar_read;
  logic [3:0]        scalar_read_next;
  logic [3:0][7:0]   scalar_index;
  logic [3:0][31:0]  scalar_rdata;

  // Partition reports
  logic [3:0]        simd_active;
  logic [3:0]        simd_window;
  logic [3:0]        simd_slot_wait;
  logic [3:0]        simd_dbg_wait;
  logic [3:0]        simd_ret_done;
  logic [3:0]        simd_st_done;
  logic [3:0]        simd_drop;
  logic [3:0]        simd_res_err;
  logic [3:0]        simd_dbg_ack;
  logic [3:0]        simd_dbg_err;
  logic [3:0][31:0]  simd_dbg_rdata;
  logic [3:0][1:0]   drop_events;
  logic [3:0][1:0]   error_events;
  logic [3:0]        status_active;

  // Debug access
  logic              debug_req;
  logic              debug_vector;
  logic              debug_write;
  logic [1:0]        debug_simd;
  logic [12:0]       debug_offset;
  logic [31:0]       debug_wdata;
  logic              bridge_idle;
  logic              bridge_ack;
  logic              bridge_err;
  logic [31:0]       bridge_rdata;
  logic              scalar_debug_req;
  logic [1:0]        scalar_debug_simd;
  logic [7:0]        scalar_debug_index;
  logic              scalar_debug_write;
  logic [31:0]       scalar_debug_wdata;
  logic              scalar_debug_grant;
  logic [3:0]        dbg_req;
  logic              dbg_write;
  logic [6:0]        dbg_reg;
  logic [5:0]        dbg_lane;
  logic [31:0]       dbg_wdata;

  // Row return buses
  logic [1:0]        bus_valid;
  logic [1:0][1:0]   bus_simd;
  logic [1:0][6:0]   bus_reg;
  logic [1:0][1:0]   bus_quarter;
  logic [1:0][15:0]  bus_mask;
  logic [1:0][511:0] bus_data;
  logic [3:0]        bus_ready;

  // Store ports at the link stage
  logic [3:0]        st_valid;
  logic [3:0][7:0]   st_tag;
  logic [3:0][1:0]   st_quarter;
  logic [3:0]        st_link;
  logic [3:0][15:0]  st_mask;
  logic [3:0][511:0] st_data;
  logic [3:0]        st_ready;

  // Row relays, indexed by row
  logic [1:0][IssueBits-1:0]  iss_relay_in;
  logic [1:0][IssueBits-1:0]  iss_relay_out;
  logic [1:0][ReportBits-1:0] rep_relay_in;
  logic [1:0][ReportBits-1:0] rep_relay_out;
  logic [1:0][BusBits-1:0]    ret_relay;
  logic [1:0][BusBits-1:0]    st_relay_in;
  logic [1:0][BusBits-1:0]    st_relay_out;

  // East partition issue inputs
  logic [1:0]        east_valid;
  logic [1:0]        east_store;
  logic [1:0][1:0]   east_nsrc;
  logic [1:0][6:0]   east_src0;
  logic [1:0][6:0]   east_src1;
  logic [1:0][6:0]   east_src2;
  logic [1:0][2:0]   east_scalar;
  logic [1:0]        east_wr;
  logic [1:0][6:0]   east_dst;
  logic [1:0][63:0]  east_mask;
  logic [1:0][7:0]   east_tag;
  logic [1:0]        east_link;
  logic [1:0][31:0]  east_sdata;
  logic [1:0]        east_dbg_req;
  logic [1:0]        east_dbg_write;
  logic [1:0][6:0]   east_dbg_reg;
  logic [1:0][5:0]   east_dbg_lane;
  logic [1:0][31:0]  east_dbg_wdata;

  // East partition reports
  logic [1:0]        east_active;
  logic [1:0]        east_window;
  logic [1:0]        east_slot_wait;
  logic [1:0]        east_dbg_wait;
  logic [1:0]        east_ret_done;
  logic [1:0]        east_st_done;
  logic [1:0]        east_drop;
  logic [1:0]        east_res_err;
  logic [1:0]        east_dbg_ack;
  logic [1:0]        east_dbg_err;
  logic [1:0][31:0]  east_dbg_rdata;

  // West partition return bus and store port
  logic [1:0]        west_ret_valid;
  logic [1:0][1:0]   west_ret_simd;
  logic [1:0][6:0]   west_ret_reg;
  logic [1:0][1:0]   west_ret_quarter;
  logic [1:0][15:0]  west_ret_mask;
  logic [1:0][511:0] west_ret_data;
  logic [1:0]        west_ret_ready;
  logic [1:0]        west_st_valid;
  logic [1:0][7:0]   west_st_tag;
  logic [1:0][1:0]   west_st_quarter;
  logic [1:0]        west_st_link;
  logic [1:0][15:0]  west_st_mask;
  logic [1:0][511:0] west_st_data;
  logic [1:0]        west_st_ready;

  // Clock divider and reset stages
  clock_divider u_clock_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .both_low (ctl_both_low),
    .stop     (ctl_stop),
    .ctl_clk  (ctl_clk),
    .ctl_phase(ctl_phase)
  );

  reset_stages u_reset_stages (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .ctl_phase       (ctl_phase),
    .both_low        (ctl_both_low),
    .stop            (ctl_stop),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .core_rst_n      (core_rst_n),
    .core_up         (core_up),
    .ctl_domain_rst_n(ctl_domain_rst_n),
    .ctl_stopped     (ctl_stopped)
  );

  // Issue stages
  issue_stage u_issue0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_phase       (ctl_phase),
    .iss_valid       (iss0_valid),
    .iss_store       (iss0_store),
    .iss_nsrc        (iss0_nsrc),
    .iss_src0        (iss0_src0),
    .iss_src1        (iss0_src1),
    .iss_src2        (iss0_src2),
    .iss_scalar      (iss0_scalar),
    .iss_sgpr        (iss0_sgpr),
    .iss_wr          (iss0_wr),
    .iss_dst         (iss0_dst),
    .iss_mask        (iss0_mask),
    .iss_tag         (iss0_tag),
    .iss_link        (iss0_link),
    .iss_active      (iss0_active),
    .iss_window      (iss0_window),
    .iss_slot_wait   (iss0_slot_wait),
    .iss_dbg_wait    (iss0_dbg_wait),
    .iss_ret_done    (iss0_ret_done),
    .iss_st_done     (iss0_st_done),
    .op_valid        (op_valid[0]),
    .op_store        (op_store[0]),
    .op_nsrc         (op_nsrc[0]),
    .op_src0         (op_src0[0]),
    .op_src1         (op_src1[0]),
    .op_src2         (op_src2[0]),
    .op_scalar       (op_scalar[0]),
    .op_wr           (op_wr[0]),
    .op_dst          (op_dst[0]),
    .op_mask         (op_mask[0]),
    .op_tag          (op_tag[0]),
    .op_link         (op_link[0]),
    .op_sdata        (op_sdata[0]),
    .scalar_read     (scalar_read[0]),
    .scalar_read_next(scalar_read_next[0]),
    .scalar_index    (scalar_index[0]),
    .scalar_rdata    (scalar_rdata[0]),
    .simd_active     (simd_active[0]),
    .simd_window     (simd_window[0]),
    .simd_slot_wait  (simd_slot_wait[0]),
    .simd_dbg_wait   (simd_dbg_wait[0]),
    .simd_ret_done   (simd_ret_done[0]),
    .simd_st_done    (simd_st_done[0]),
    .simd_drop       (simd_drop[0]),
    .simd_res_err    (simd_res_err[0]),
    .status_active   (status_active[0]),
    .drop_events     (drop_events[0]),
    .error_events    (error_events[0])
  );

  issue_stage u_issue1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_phase       (ctl_phase),
    .iss_valid       (iss1_valid),
    .iss_store       (iss1_store),
    .iss_nsrc        (iss1_nsrc),
    .iss_src0        (iss1_src0),
    .iss_src1        (iss1_src1),
    .iss_src2        (iss1_src2),
    .iss_scalar      (iss1_scalar),
    .iss_sgpr        (iss1_sgpr),
    .iss_wr          (iss1_wr),
    .iss_dst         (iss1_dst),
    .iss_mask        (iss1_mask),
    .iss_tag         (iss1_tag),
    .iss_link        (iss1_link),
    .iss_active      (iss1_active),
    .iss_window      (iss1_window),
    .iss_slot_wait   (iss1_slot_wait),
    .iss_dbg_wait    (iss1_dbg_wait),
    .iss_ret_done    (iss1_ret_done),
    .iss_st_done     (iss1_st_done),
    .op_valid        (op_valid[1]),
    .op_store        (op_store[1]),
    .op_nsrc         (op_nsrc[1]),
    .op_src0         (op_src0[1]),
    .op_src1         (op_src1[1]),
    .op_src2         (op_src2[1]),
    .op_scalar       (op_scalar[1]),
    .op_wr           (op_wr[1]),
    .op_dst          (op_dst[1]),
    .op_mask         (op_mask[1]),
    .op_tag          (op_tag[1]),
    .op_link         (op_link[1]),
    .op_sdata        (op_sdata[1]),
    .scalar_read     (scalar_read[1]),
    .scalar_read_next(scalar_read_next[1]),
    .scalar_index    (scalar_index[1]),
    .scalar_rdata    (scalar_rdata[1]),
    .simd_active     (simd_active[1]),
    .simd_window     (simd_window[1]),
    .simd_slot_wait  (simd_slot_wait[1]),
    .simd_dbg_wait   (simd_dbg_wait[1]),
    .simd_ret_done   (simd_ret_done[1]),
    .simd_st_done    (simd_st_done[1]),
    .simd_drop       (simd_drop[1]),
    .simd_res_err    (simd_res_err[1]),
    .status_active   (status_active[1]),
    .drop_events     (drop_events[1]),
    .error_events    (error_events[1])
  );

  issue_stage u_issue2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_phase       (ctl_phase),
    .iss_valid       (iss2_valid),
    .iss_store       (iss2_store),
    .iss_nsrc        (iss2_nsrc),
    .iss_src0        (iss2_src0),
    .iss_src1        (iss2_src1),
    .iss_src2        (iss2_src2),
    .iss_scalar      (iss2_scalar),
    .iss_sgpr        (iss2_sgpr),
    .iss_wr          (iss2_wr),
    .iss_dst         (iss2_dst),
    .iss_mask        (iss2_mask),
    .iss_tag         (iss2_tag),
    .iss_link        (iss2_link),
    .iss_active      (iss2_active),
    .iss_window      (iss2_window),
    .iss_slot_wait   (iss2_slot_wait),
    .iss_dbg_wait    (iss2_dbg_wait),
    .iss_ret_done    (iss2_ret_done),
    .iss_st_done     (iss2_st_done),
    .op_valid        (op_valid[2]),
    .op_store        (op_store[2]),
    .op_nsrc         (op_nsrc[2]),
    .op_src0         (op_src0[2]),
    .op_src1         (op_src1[2]),
    .op_src2         (op_src2[2]),
    .op_scalar       (op_scalar[2]),
    .op_wr           (op_wr[2]),
    .op_dst          (op_dst[2]),
    .op_mask         (op_mask[2]),
    .op_tag          (op_tag[2]),
    .op_link         (op_link[2]),
    .op_sdata        (op_sdata[2]),
    .scalar_read     (scalar_read[2]),
    .scalar_read_next(scalar_read_next[2]),
    .scalar_index    (scalar_index[2]),
    .scalar_rdata    (scalar_rdata[2]),
    .simd_active     (simd_active[2]),
    .simd_window     (simd_window[2]),
    .simd_slot_wait  (simd_slot_wait[2]),
    .simd_dbg_wait   (simd_dbg_wait[2]),
    .simd_ret_done   (simd_ret_done[2]),
    .simd_st_done    (simd_st_done[2]),
    .simd_drop       (simd_drop[2]),
    .simd_res_err    (simd_res_err[2]),
    .status_active   (status_active[2]),
    .drop_events     (drop_events[2]),
    .error_events    (error_events[2])
  );

  issue_stage u_issue3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_phase       (ctl_phase),
    .iss_valid       (iss3_valid),
    .iss_store       (iss3_store),
    .iss_nsrc        (iss3_nsrc),
    .iss_src0        (iss3_src0),
    .iss_src1        (iss3_src1),
    .iss_src2        (iss3_src2),
    .iss_scalar      (iss3_scalar),
    .iss_sgpr        (iss3_sgpr),
    .iss_wr          (iss3_wr),
    .iss_dst         (iss3_dst),
    .iss_mask        (iss3_mask),
    .iss_tag         (iss3_tag),
    .iss_link        (iss3_link),
    .iss_active      (iss3_active),
    .iss_window      (iss3_window),
    .iss_slot_wait   (iss3_slot_wait),
    .iss_dbg_wait    (iss3_dbg_wait),
    .iss_ret_done    (iss3_ret_done),
    .iss_st_done     (iss3_st_done),
    .op_valid        (op_valid[3]),
    .op_store        (op_store[3]),
    .op_nsrc         (op_nsrc[3]),
    .op_src0         (op_src0[3]),
    .op_src1         (op_src1[3]),
    .op_src2         (op_src2[3]),
    .op_scalar       (op_scalar[3]),
    .op_wr           (op_wr[3]),
    .op_dst          (op_dst[3]),
    .op_mask         (op_mask[3]),
    .op_tag          (op_tag[3]),
    .op_link         (op_link[3]),
    .op_sdata        (op_sdata[3]),
    .scalar_read     (scalar_read[3]),
    .scalar_read_next(scalar_read_next[3]),
    .scalar_index    (scalar_index[3]),
    .scalar_rdata    (scalar_rdata[3]),
    .simd_active     (simd_active[3]),
    .simd_window     (simd_window[3]),
    .simd_slot_wait  (simd_slot_wait[3]),
    .simd_dbg_wait   (simd_dbg_wait[3]),
    .simd_ret_done   (simd_ret_done[3]),
    .simd_st_done    (simd_st_done[3]),
    .simd_drop       (simd_drop[3]),
    .simd_res_err    (simd_res_err[3]),
    .status_active   (status_active[3]),
    .drop_events     (drop_events[3]),
    .error_events    (error_events[3])
  );
  // Scalar register file
  sgpr_file u_sgpr (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .simd_read       (scalar_read),
    .simd_read_next  (scalar_read_next),
    .simd_index      (scalar_index),
    .rdata           (scalar_rdata),
    .sclr_valid      (sclr_valid),
    .sclr_ready      (sclr_ready),
    .sclr_simd       (sclr_simd),
    .sclr_index      (sclr_index),
    .sclr_write      (sclr_write),
    .sclr_wdata      (sclr_wdata),
    .sclr_rvalid     (sclr_rvalid),
    .sclr_rdata      (sclr_rdata),
    .debug_req       (scalar_debug_req),
    .debug_simd      (scalar_debug_simd),
    .debug_index     (scalar_debug_index),
    .debug_write     (scalar_debug_write),
    .debug_wdata     (scalar_debug_wdata),
    .debug_grant     (scalar_debug_grant)
  );

  // Memory and LDS links
  // The link stage stages rst_n with its own two registers, at the far side of the die.
  link_stage u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mem_ret_valid  (mem_ret_valid),
    .mem_ret_ready  (mem_ret_ready),
    .mem_ret_simd   (mem_ret_simd),
    .mem_ret_reg    (mem_ret_reg),
    .mem_ret_quarter(mem_ret_quarter),
    .mem_ret_mask   (mem_ret_mask),
    .mem_ret_data   (mem_ret_data),
    .mem_st_valid   (mem_st_valid),
    .mem_st_ready   (mem_st_ready),
    .mem_st_simd    (mem_st_simd),
    .mem_st_tag     (mem_st_tag),
    .mem_st_quarter (mem_st_quarter),
    .mem_st_mask    (mem_st_mask),
    .mem_st_data    (mem_st_data),
    .lds_ret_valid  (lds_ret_valid),
    .lds_ret_ready  (lds_ret_ready),
    .lds_ret_simd   (lds_ret_simd),
    .lds_ret_reg    (lds_ret_reg),
    .lds_ret_quarter(lds_ret_quarter),
    .lds_ret_mask   (lds_ret_mask),
    .lds_ret_data   (lds_ret_data),
    .lds_st_valid   (lds_st_valid),
    .lds_st_ready   (lds_st_ready),
    .lds_st_simd    (lds_st_simd),
    .lds_st_tag     (lds_st_tag),
    .lds_st_quarter (lds_st_quarter),
    .lds_st_mask    (lds_st_mask),
    .lds_st_data    (lds_st_data),
    .bus_valid      (bus_valid),
    .bus_simd       (bus_simd),
    .bus_reg        (bus_reg),
    .bus_quarter    (bus_quarter),
    .bus_mask       (bus_mask),
    .bus_data       (bus_data),
    .bus_ready      (bus_ready),
    .st_valid       (st_valid),
    .st_tag         (st_tag),
    .st_quarter     (st_quarter),
    .st_link        (st_link),
    .st_mask        (st_mask),
    .st_data        (st_data),
    .st_ready       (st_ready)
  );

  // Control domain
  control_axi u_control (
    .ctl_clk     (ctl_clk),
    .rst_n       (ctl_domain_rst_n),
    .core_up     (core_up),
    .stopped     (ctl_stopped),
    .simd_active (status_active),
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

  // Debug bridge
  debug_bridge u_debug (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ctl_phase   (ctl_phase),
    .debug_req   (debug_req),
    .debug_vector(debug_vector),
    .debug_write (debug_write),
    .debug_simd  (debug_simd),
    .debug_offset(debug_offset),
    .debug_wdata (debug_wdata),
    .bridge_idle (bridge_idle),
    .bridge_ack  (bridge_ack),
    .bridge_err  (bridge_err),
    .bridge_rdata(bridge_rdata),
    .scalar_req  (scalar_debug_req),
    .scalar_simd (scalar_debug_simd),
    .scalar_index(scalar_debug_index),
    .scalar_write(scalar_debug_write),
    .scalar_wdata(scalar_debug_wdata),
    .scalar_grant(scalar_debug_grant),
    .scalar_rdata(scalar_rdata),
    .dbg_req     (dbg_req),
    .dbg_write   (dbg_write),
    .dbg_reg     (dbg_reg),
    .dbg_lane    (dbg_lane),
    .dbg_wdata   (dbg_wdata),
    .dbg_ack     (simd_dbg_ack),
    .dbg_err     (simd_dbg_err),
    .dbg_rdata   (simd_dbg_rdata)
  );

  // Pack and unpack the row relays
  // The west partition of each row carries the issue and report groups of its east partner, and
  // the east partition carries the west partner's return bus, store port and ready bits.
  for (genvar r = 0; r < 2; r++) begin : g_relay
    assign iss_relay_in[r] = {op_valid[2*r+1], op_store[2*r+1], op_nsrc[2*r+1], op_src0[2*r+1],
                              op_src1[2*r+1], op_src2[2*r+1], op_scalar[2*r+1], op_wr[2*r+1],
                              op_dst[2*r+1], op_mask[2*r+1], op_tag[2*r+1], op_link[2*r+1],
                              op_sdata[2*r+1], dbg_req[2*r+1], dbg_write, dbg_reg, dbg_lane,
                              dbg_wdata};

    assign {east_valid[r], east_store[r], east_nsrc[r], east_src0[r], east_src1[r], east_src2[r],
            east_scalar[r], east_wr[r], east_dst[r], east_mask[r], east_tag[r], east_link[r],
            east_sdata[r], east_dbg_req[r], east_dbg_write[r], east_dbg_reg[r], east_dbg_lane[r],
            east_dbg_wdata[r]} = iss_relay_out[r];

    assign rep_relay_in[r] = {east_active[r], east_window[r], east_slot_wait[r], east_dbg_wait[r],
                              east_ret_done[r], east_st_done[r], east_drop[r], east_res_err[r],
                              east_dbg_ack[r], east_dbg_err[r], east_dbg_rdata[r]};

    assign {simd_active[2*r+1], simd_window[2*r+1], simd_slot_wait[2*r+1], simd_dbg_wait[2*r+1],
            simd_ret_done[2*r+1], simd_st_done[2*r+1], simd_drop[2*r+1], simd_res_err[2*r+1],
            simd_dbg_ack[2*r+1], simd_dbg_err[2*r+1], simd_dbg_rdata[2*r+1]} = rep_relay_out[r];

    assign {west_ret_valid[r], west_ret_simd[r], west_ret_reg[r], west_ret_quarter[r],
            west_ret_mask[r], west_ret_data[r]} = ret_relay[r];

    assign st_relay_in[r] = {west_st_valid[r], west_st_tag[r], west_st_quarter[r], west_st_link[r],
                             west_st_mask[r], west_st_data[r]};

    assign {st_valid[2*r], st_tag[2*r], st_quarter[2*r], st_link[2*r], st_mask[2*r],
            st_data[2*r]} = st_relay_out[r];
  end

  // Partitions
  vrf_simd u_simd0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:0]),
    .scan_out         (scan_out[39:0]),
    .simd_id          (2'd0),
    .iss_valid        (op_valid[0]),
    .iss_store        (op_store[0]),
    .iss_nsrc         (op_nsrc[0]),
    .iss_src0         (op_src0[0]),
    .iss_src1         (op_src1[0]),
    .iss_src2         (op_src2[0]),
    .iss_scalar       (op_scalar[0]),
    .iss_wr           (op_wr[0]),
    .iss_dst          (op_dst[0]),
    .iss_mask         (op_mask[0]),
    .iss_tag          (op_tag[0]),
    .iss_link         (op_link[0]),
    .iss_sdata        (op_sdata[0]),
    .iss_active       (simd_active[0]),
    .iss_window       (simd_window[0]),
    .iss_slot_wait    (simd_slot_wait[0]),
    .iss_dbg_wait     (simd_dbg_wait[0]),
    .iss_ret_done     (simd_ret_done[0]),
    .iss_st_done      (simd_st_done[0]),
    .iss_drop         (simd_drop[0]),
    .iss_res_err      (simd_res_err[0]),
    .dbg_req          (dbg_req[0]),
    .dbg_write        (dbg_write),
    .dbg_reg          (dbg_reg),
    .dbg_lane         (dbg_lane),
    .dbg_wdata        (dbg_wdata),
    .dbg_ack          (simd_dbg_ack[0]),
    .dbg_err          (simd_dbg_err[0]),
    .dbg_rdata        (simd_dbg_rdata[0]),
    .opd_valid        (opd0_valid),
    .opd_quarter      (opd0_quarter),
    .opd_src0         (opd0_src0),
    .opd_src1         (opd0_src1),
    .opd_src2         (opd0_src2),
    .res_valid        (res0_valid),
    .res_data         (res0_data),
    .ret_valid        (west_ret_valid[0]),
    .ret_simd         (west_ret_simd[0]),
    .ret_reg          (west_ret_reg[0]),
    .ret_quarter      (west_ret_quarter[0]),
    .ret_mask         (west_ret_mask[0]),
    .ret_data         (west_ret_data[0]),
    .ret_ready        (west_ret_ready[0]),
    .st_valid         (west_st_valid[0]),
    .st_tag           (west_st_tag[0]),
    .st_quarter       (west_st_quarter[0]),
    .st_link          (west_st_link[0]),
    .st_mask          (west_st_mask[0]),
    .st_data          (west_st_data[0]),
    .st_ready         (west_st_ready[0]),
    .rly_iss_in       (iss_relay_in[0]),
    .rly_iss_out      (iss_relay_out[0]),
    .rly_rep_in       (rep_relay_in[0]),
    .rly_rep_out      (rep_relay_out[0]),
    .rly_ret_out      (),
    .rly_ret_ready_in (1'b0),
    .rly_ret_ready_out(),
    .rly_st_in        ('0),
    .rly_st_out       (),
    .rly_st_ready_in  (1'b0),
    .rly_st_ready_out ()
  );

  vrf_simd u_simd1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[79:40]),
    .scan_out         (scan_out[79:40]),
    .simd_id          (2'd1),
    .iss_valid        (east_valid[0]),
    .iss_store        (east_store[0]),
    .iss_nsrc         (east_nsrc[0]),
    .iss_src0         (east_src0[0]),
    .iss_src1         (east_src1[0]),
    .iss_src2         (east_src2[0]),
    .iss_scalar       (east_scalar[0]),
    .iss_wr           (east_wr[0]),
    .iss_dst          (east_dst[0]),
    .iss_mask         (east_mask[0]),
    .iss_tag          (east_tag[0]),
    .iss_link         (east_link[0]),
    .iss_sdata        (east_sdata[0]),
    .iss_active       (east_active[0]),
    .iss_window       (east_window[0]),
    .iss_slot_wait    (east_slot_wait[0]),
    .iss_dbg_wait     (east_dbg_wait[0]),
    .iss_ret_done     (east_ret_done[0]),
    .iss_st_done      (east_st_done[0]),
    .iss_drop         (east_drop[0]),
    .iss_res_err      (east_res_err[0]),
    .dbg_req          (east_dbg_req[0]),
    .dbg_write        (east_dbg_write[0]),
    .dbg_reg          (east_dbg_reg[0]),
    .dbg_lane         (east_dbg_lane[0]),
    .dbg_wdata        (east_dbg_wdata[0]),
    .dbg_ack          (east_dbg_ack[0]),
    .dbg_err          (east_dbg_err[0]),
    .dbg_rdata        (east_dbg_rdata[0]),
    .opd_valid        (opd1_valid),
    .opd_quarter      (opd1_quarter),
    .opd_src0         (opd1_src0),
    .opd_src1         (opd1_src1),
    .opd_src2         (opd1_src2),
    .res_valid        (res1_valid),
    .res_data         (res1_data),
    .ret_valid        (bus_valid[0]),
    .ret_simd         (bus_simd[0]),
    .ret_reg          (bus_reg[0]),
    .ret_quarter      (bus_quarter[0]),
    .ret_mask         (bus_mask[0]),
    .ret_data         (bus_data[0]),
    .ret_ready        (bus_ready[1]),
    .st_valid         (st_valid[1]),
    .st_tag           (st_tag[1]),
    .st_quarter       (st_quarter[1]),
    .st_link          (st_link[1]),
    .st_mask          (st_mask[1]),
    .st_data          (st_data[1]),
    .st_ready         (st_ready[1]),
    .rly_iss_in       ('0),
    .rly_iss_out      (),
    .rly_rep_in       ('0),
    .rly_rep_out      (),
    .rly_ret_out      (ret_relay[0]),
    .rly_ret_ready_in (west_ret_ready[0]),
    .rly_ret_ready_out(bus_ready[0]),
    .rly_st_in        (st_relay_in[0]),
    .rly_st_out       (st_relay_out[0]),
    .rly_st_ready_in  (st_ready[0]),
    .rly_st_ready_out (west_st_ready[0])
  );

  vrf_simd u_simd2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[119:80]),
    .scan_out         (scan_out[119:80]),
    .simd_id          (2'd2),
    .iss_valid        (op_valid[2]),
    .iss_store        (op_store[2]),
    .iss_nsrc         (op_nsrc[2]),
    .iss_src0         (op_src0[2]),
    .iss_src1         (op_src1[2]),
    .iss_src2         (op_src2[2]),
    .iss_scalar       (op_scalar[2]),
    .iss_wr           (op_wr[2]),
    .iss_dst          (op_dst[2]),
    .iss_mask         (op_mask[2]),
    .iss_tag          (op_tag[2]),
    .iss_link         (op_link[2]),
    .iss_sdata        (op_sdata[2]),
    .iss_active       (simd_active[2]),
    .iss_window       (simd_window[2]),
    .iss_slot_wait    (simd_slot_wait[2]),
    .iss_dbg_wait     (simd_dbg_wait[2]),
    .iss_ret_done     (simd_ret_done[2]),
    .iss_st_done      (simd_st_done[2]),
    .iss_drop         (simd_drop[2]),
    .iss_res_err      (simd_res_err[2]),
    .dbg_req          (dbg_req[2]),
    .dbg_write        (dbg_write),
    .dbg_reg          (dbg_reg),
    .dbg_lane         (dbg_lane),
    .dbg_wdata        (dbg_wdata),
    .dbg_ack          (simd_dbg_ack[2]),
    .dbg_err          (simd_dbg_err[2]),
    .dbg_rdata        (simd_dbg_rdata[2]),
    .opd_valid        (opd2_valid),
    .opd_quarter      (opd2_quarter),
    .opd_src0         (opd2_src0),
    .opd_src1         (opd2_src1),
    .opd_src2         (opd2_src2),
    .res_valid        (res2_valid),
    .res_data         (res2_data),
    .ret_valid        (west_ret_valid[1]),
    .ret_simd         (west_ret_simd[1]),
    .ret_reg          (west_ret_reg[1]),
    .ret_quarter      (west_ret_quarter[1]),
    .ret_mask         (west_ret_mask[1]),
    .ret_data         (west_ret_data[1]),
    .ret_ready        (west_ret_ready[1]),
    .st_valid         (west_st_valid[1]),
    .st_tag           (west_st_tag[1]),
    .st_quarter       (west_st_quarter[1]),
    .st_link          (west_st_link[1]),
    .st_mask          (west_st_mask[1]),
    .st_data          (west_st_data[1]),
    .st_ready         (west_st_ready[1]),
    .rly_iss_in       (iss_relay_in[1]),
    .rly_iss_out      (iss_relay_out[1]),
    .rly_rep_in       (rep_relay_in[1]),
    .rly_rep_out      (rep_relay_out[1]),
    .rly_ret_out      (),
    .rly_ret_ready_in (1'b0),
    .rly_ret_ready_out(),
    .rly_st_in        ('0),
    .rly_st_out       (),
    .rly_st_ready_in  (1'b0),
    .rly_st_ready_out ()
  );

  vrf_simd u_simd3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[159:120]),
    .scan_out         (scan_out[159:120]),
    .simd_id          (2'd3),
    .iss_valid        (east_valid[1]),
    .iss_store        (east_store[1]),
    .iss_nsrc         (east_nsrc[1]),
    .iss_src0         (east_src0[1]),
    .iss_src1         (east_src1[1]),
    .iss_src2         (east_src2[1]),
    .iss_scalar       (east_scalar[1]),
    .iss_wr           (east_wr[1]),
    .iss_dst          (east_dst[1]),
    .iss_mask         (east_mask[1]),
    .iss_tag          (east_tag[1]),
    .iss_link         (east_link[1]),
    .iss_sdata        (east_sdata[1]),
    .iss_active       (east_active[1]),
    .iss_window       (east_window[1]),
    .iss_slot_wait    (east_slot_wait[1]),
    .iss_dbg_wait     (east_dbg_wait[1]),
    .iss_ret_done     (east_ret_done[1]),
    .iss_st_done      (east_st_done[1]),
    .iss_drop         (east_drop[1]),
    .iss_res_err      (east_res_err[1]),
    .dbg_req          (east_dbg_req[1]),
    .dbg_write        (east_dbg_write[1]),
    .dbg_reg          (east_dbg_reg[1]),
    .dbg_lane         (east_dbg_lane[1]),
    .dbg_wdata        (east_dbg_wdata[1]),
    .dbg_ack          (east_dbg_ack[1]),
    .dbg_err          (east_dbg_err[1]),
    .dbg_rdata        (east_dbg_rdata[1]),
    .opd_valid        (opd3_valid),
    .opd_quarter      (opd3_quarter),
    .opd_src0         (opd3_src0),
    .opd_src1         (opd3_src1),
    .opd_src2         (opd3_src2),
    .res_valid        (res3_valid),
    .res_data         (res3_data),
    .ret_valid        (bus_valid[1]),
    .ret_simd         (bus_simd[1]),
    .ret_reg          (bus_reg[1]),
    .ret_quarter      (bus_quarter[1]),
    .ret_mask         (bus_mask[1]),
    .ret_data         (bus_data[1]),
    .ret_ready        (bus_ready[3]),
    .st_valid         (st_valid[3]),
    .st_tag           (st_tag[3]),
    .st_quarter       (st_quarter[3]),
    .st_link          (st_link[3]),
    .st_mask          (st_mask[3]),
    .st_data          (st_data[3]),
    .st_ready         (st_ready[3]),
    .rly_iss_in       ('0),
    .rly_iss_out      (),
    .rly_rep_in       ('0),
    .rly_rep_out      (),
    .rly_ret_out      (ret_relay[1]),
    .rly_ret_ready_in (west_ret_ready[1]),
    .rly_ret_ready_out(bus_ready[2]),
    .rly_st_in        (st_relay_in[1]),
    .rly_st_out       (st_relay_out[1]),
    .rly_st_ready_in  (st_ready[2]),
    .rly_st_ready_out (west_st_ready[1])
  );
  // Tie off the top's own scan chains
  assign scan_out[171:160] = '0;

endmodule
