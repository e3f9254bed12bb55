// Balustrade-VRF top testbench
module vrf_top_tb;
  import vrf_model::*;
  import vrf_stimulus::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef STAGING_ROWS
  localparam int STAGING_ROWS = `STAGING_ROWS;
`else
  localparam int STAGING_ROWS = 2;
`endif

  localparam int MEM = 0;
  localparam int LDS = 1;
  localparam longint MAX_CYCLES = 60000;

  // clock, resets and scan
  logic clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;
  wire ctl_phase;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [171:0] scan_in = '0;
  wire [171:0] scan_out;

  // issue ports
  logic [3:0] iss_valid = '0;
  logic [3:0] iss_store = '0;
  logic [3:0][1:0] iss_nsrc = '0;
  logic [3:0][6:0] iss_src0 = '0;
  logic [3:0][6:0] iss_src1 = '0;
  logic [3:0][6:0] iss_src2 = '0;
  logic [3:0][2:0] iss_scalar = '0;
  logic [3:0][7:0] iss_sgpr = '0;
  logic [3:0] iss_wr = '0;
  logic [3:0][6:0] iss_dst = '0;
  logic [3:0][63:0] iss_mask = '0;
  logic [3:0][7:0] iss_tag = '0;
  logic [3:0] iss_link = '0;
  wire [3:0] iss_active;
  wire [3:0] iss_window;
  wire [3:0] iss_slot_wait;
  wire [3:0] iss_dbg_wait;
  wire [3:0] iss_ret_done;
  wire [3:0] iss_st_done;

  // operand and result ports
  wire [3:0] opd_valid;
  wire [3:0][1:0] opd_quarter;
  wire [3:0][511:0] opd_src0;
  wire [3:0][511:0] opd_src1;
  wire [3:0][511:0] opd_src2;
  logic [3:0] res_valid = '0;
  logic [3:0][511:0] res_data = '0;

  // scalar unit port
  logic sclr_valid = 0;
  wire sclr_ready;
  logic [1:0] sclr_simd = '0;
  logic [7:0] sclr_index = '0;
  logic sclr_write = 0;
  logic [31:0] sclr_wdata = '0;
  wire sclr_rvalid;
  wire [31:0] sclr_rdata;

  // memory (0) and LDS (1) links
  logic [1:0] ret_valid = '0;
  wire [1:0] ret_ready;
  logic [1:0][1:0] ret_simd = '0;
  logic [1:0][6:0] ret_reg = '0;
  logic [1:0][1:0] ret_quarter = '0;
  logic [1:0][15:0] ret_mask = '0;
  logic [1:0][511:0] ret_data = '0;
  wire [1:0] st_valid;
  logic [1:0] st_ready = '0;
  wire [1:0][1:0] st_simd;
  wire [1:0][7:0] st_tag;
  wire [1:0][1:0] st_quarter;
  wire [1:0][15:0] st_mask;
  wire [1:0][511:0] st_data;

  // AXI4-Lite port
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [17:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 0;
  wire axi_arready;
  logic [17:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  vrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .iss0_valid(iss_valid[0]),
    .iss0_store(iss_store[0]),
    .iss0_nsrc(iss_nsrc[0]),
    .iss0_src0(iss_src0[0]),
    .iss0_src1(iss_src1[0]),
    .iss0_src2(iss_src2[0]),
    .iss0_scalar(iss_scalar[0]),
    .iss0_sgpr(iss_sgpr[0]),
    .iss0_wr(iss_wr[0]),
    .iss0_dst(iss_dst[0]),
    .iss0_mask(iss_mask[0]),
    .iss0_tag(iss_tag[0]),
    .iss0_link(iss_link[0]),
    .iss0_active(iss_active[0]),
    .iss0_window(iss_window[0]),
    .iss0_slot_wait(iss_slot_wait[0]),
    .iss0_dbg_wait(iss_dbg_wait[0]),
    .iss0_ret_done(iss_ret_done[0]),
    .iss0_st_done(iss_st_done[0]),
    .opd0_valid(opd_valid[0]),
    .opd0_quarter(opd_quarter[0]),
    .opd0_src0(opd_src0[0]),
    .opd0_src1(opd_src1[0]),
    .opd0_src2(opd_src2[0]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .iss1_valid(iss_valid[1]),
    .iss1_store(iss_store[1]),
    .iss1_nsrc(iss_nsrc[1]),
    .iss1_src0(iss_src0[1]),
    .iss1_src1(iss_src1[1]),
    .iss1_src2(iss_src2[1]),
    .iss1_scalar(iss_scalar[1]),
    .iss1_sgpr(iss_sgpr[1]),
    .iss1_wr(iss_wr[1]),
    .iss1_dst(iss_dst[1]),
    .iss1_mask(iss_mask[1]),
    .iss1_tag(iss_tag[1]),
    .iss1_link(iss_link[1]),
    .iss1_active(iss_active[1]),
    .iss1_window(iss_window[1]),
    .iss1_slot_wait(iss_slot_wait[1]),
    .iss1_dbg_wait(iss_dbg_wait[1]),
    .iss1_ret_done(iss_ret_done[1]),
    .iss1_st_done(iss_st_done[1]),
    .opd1_valid(opd_valid[1]),
    .opd1_quarter(opd_quarter[1]),
    .opd1_src0(opd_src0[1]),
    .opd1_src1(opd_src1[1]),
    .opd1_src2(opd_src2[1]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .iss2_valid(iss_valid[2]),
    .iss2_store(iss_store[2]),
    .iss2_nsrc(iss_nsrc[2]),
    .iss2_src0(iss_src0[2]),
    .iss2_src1(iss_src1[2]),
    .iss2_src2(iss_src2[2]),
    .iss2_scalar(iss_scalar[2]),
    .iss2_sgpr(iss_sgpr[2]),
    .iss2_wr(iss_wr[2]),
    .iss2_dst(iss_dst[2]),
    .iss2_mask(iss_mask[2]),
    .iss2_tag(iss_tag[2]),
    .iss2_link(iss_link[2]),
    .iss2_active(iss_active[2]),
    .iss2_window(iss_window[2]),
    .iss2_slot_wait(iss_slot_wait[2]),
    .iss2_dbg_wait(iss_dbg_wait[2]),
    .iss2_ret_done(iss_ret_done[2]),
    .iss2_st_done(iss_st_done[2]),
    .opd2_valid(opd_valid[2]),
    .opd2_quarter(opd_quarter[2]),
    .opd2_src0(opd_src0[2]),
    .opd2_src1(opd_src1[2]),
    .opd2_src2(opd_src2[2]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .iss3_valid(iss_valid[3]),
    .iss3_store(iss_store[3]),
    .iss3_nsrc(iss_nsrc[3]),
    .iss3_src0(iss_src0[3]),
    .iss3_src1(iss_src1[3]),
    .iss3_src2(iss_src2[3]),
    .iss3_scalar(iss_scalar[3]),
    .iss3_sgpr(iss_sgpr[3]),
    .iss3_wr(iss_wr[3]),
    .iss3_dst(iss_dst[3]),
    .iss3_mask(iss_mask[3]),
    .iss3_tag(iss_tag[3]),
    .iss3_link(iss_link[3]),
    .iss3_active(iss_active[3]),
    .iss3_window(iss_window[3]),
    .iss3_slot_wait(iss_slot_wait[3]),
    .iss3_dbg_wait(iss_dbg_wait[3]),
    .iss3_ret_done(iss_ret_done[3]),
    .iss3_st_done(iss_st_done[3]),
    .opd3_valid(opd_valid[3]),
    .opd3_quarter(opd_quarter[3]),
    .opd3_src0(opd_src0[3]),
    .opd3_src1(opd_src1[3]),
    .opd3_src2(opd_src2[3]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .sclr_valid(sclr_valid),
    .sclr_ready(sclr_ready),
    .sclr_simd(sclr_simd),
    .sclr_index(sclr_index),
    .sclr_write(sclr_write),
    .sclr_wdata(sclr_wdata),
    .sclr_rvalid(sclr_rvalid),
    .sclr_rdata(sclr_rdata),
    .mem_ret_valid(ret_valid[0]),
    .mem_ret_ready(ret_ready[0]),
    .mem_ret_simd(ret_simd[0]),
    .mem_ret_reg(ret_reg[0]),
    .mem_ret_quarter(ret_quarter[0]),
    .mem_ret_mask(ret_mask[0]),
    .mem_ret_data(ret_data[0]),
    .mem_st_valid(st_valid[0]),
    .mem_st_ready(st_ready[0]),
    .mem_st_simd(st_simd[0]),
    .mem_st_tag(st_tag[0]),
    .mem_st_quarter(st_quarter[0]),
    .mem_st_mask(st_mask[0]),
    .mem_st_data(st_data[0]),
    .lds_ret_valid(ret_valid[1]),
    .lds_ret_ready(ret_ready[1]),
    .lds_ret_simd(ret_simd[1]),
    .lds_ret_reg(ret_reg[1]),
    .lds_ret_quarter(ret_quarter[1]),
    .lds_ret_mask(ret_mask[1]),
    .lds_ret_data(ret_data[1]),
    .lds_st_valid(st_valid[1]),
    .lds_st_ready(st_ready[1]),
    .lds_st_simd(st_simd[1]),
    .lds_st_tag(st_tag[1]),
    .lds_st_quarter(st_quarter[1]),
    .lds_st_mask(st_mask[1]),
    .lds_st_data(st_data[1]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // run state
  block_model model;
  stimulus draw;
  real period_ns = 1.25;
  string test_name = "workload";
  string part_name = "all";
  int unsigned seed = 1;
  longint cycle = 0;
  longint unsigned checks = 0;
  bit failed = 0;
  event sampled;

  // messages
  function automatic void note(string text);
    if (failed) return;
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    if (!failed) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    failed = 1;
    $finish;
  endfunction

  // reset bookkeeping, edge numbers as in the interface document
  bit rst_n_next = 0;
  bit ctl_rst_n_next = 0;
  bit rst_n_prev = 0;
  bit ctl_rst_n_prev = 0;
  longint core_low_edge = 1;
  longint core_high_edge = -1;
  longint ctl_low_edge = 1;
  longint ctl_high_edge = -1;
  longint both_high_edge = -1;
  longint both_low_edge = -1;
  int both_low_cycles = 0;
  int ctl_alone_cycles = 0;
  bit phase_tracking = 0;
  bit phase_last = 0;
  bit active_before_reset = 0;
  bit [3:0] active_last = '0;
  longint window_seen [4];
  longint active_rise [4];
  int first_strobe_offset [4];
  bit ctl_edge_next = 0;

  // issue agent
  typedef enum int {ENTRY_OP, ENTRY_EMPTY, ENTRY_OFF_WINDOW, ENTRY_BREAK_RULE2, ENTRY_EXTRA_STORE} entry_kind_t;

  typedef struct {
    entry_kind_t kind;
    operation_t  op;
    bit          measured;
  } entry_t;

  typedef struct {
    int reg_lo;
    int reg_count;
    int sgpr_lo;
    int sgpr_count;
    int percent_issue;
    int percent_store;
    int percent_scalar;
    int percent_partial;
    int percent_dependent;
    int percent_nowrite;
    int percent_three;
    int store_link;
  } mix_t;

  typedef struct {
    longint     cycle;
    operation_t op;
  } issued_t;

  entry_t issue_queue [4][$];
  issued_t timed_ops [4][$];
  mix_t mix [4];
  bit [3:0] random_issue = '0;
  bit [3:0] ignore_dbg_wait = '0;
  bit [3:0] ignore_slot_wait = '0;
  bit [3:0] junk_when_inactive = '0;
  bit [3:0] issue_at_reset = '0;
  int break_rule2_percent = 0;
  int off_window_percent = 0;
  bit [2:0] window_history [4];
  bit [3:0] second_window = '0;
  int gap_left [4];
  bit [3:0] gap_for_wait = '0;
  bit [3:0] gap_for_access = '0;
  int gap_rearm [4];
  longint last_window [4];
  longint last_use [4][128];
  bit load_reserved [4][128];
  bit [6:0] last_dst [4];
  bit [6:0] outstanding_stores [4][$];
  issued_t recent_ops [4][$];
  bit [3:0] first_window_pending = '0;
  bit [3:0] active_driven = '0;
  bit [3:0] first_window_issued = '0;
  longint operations [4];
  longint stores_issued [4];
  longint two_window_ops = 0;
  longint partial_ops = 0;
  longint scalar_ops = 0;
  longint drops_made = 0;
  longint ignored_ops = 0;
  longint gaps_for_debug = 0;
  longint slot_wait_gaps = 0;
  longint windows_empty = 0;

  // vector and scalar debug protection
  bit [3:0] vdbg_pending = '0;
  bit [3:0] vdbg_protect = '0;
  bit [6:0] vdbg_reg [4];
  longint vdbg_hold_until [4];
  bit [6:0] vdbg_hold_reg [4];
  bit [3:0] sdbg_protect = '0;
  int vdbg_outstanding [4];
  longint dbg_exempt_until [4];
  int dbg_wait_alone [4];
  int slot_wait_alone [4];
  longint dbg_wait_cycles [4];
  longint slot_wait_cycles [4];
  bit [3:0] slot_wait_watch = '0;
  bit [3:0] slot_wait_seen = '0;
  longint slot_wait_fall [4];
  longint ret_done_last [4];
  bit [7:0] sdbg_index [4];
  longint sdbg_hold_until [4];
  bit [7:0] sdbg_hold_index [4];

  // operands and results
  typedef struct {
    longint    first;
    operands_t opd;
    bit        measured;
  } delivery_t;

  delivery_t deliveries [4][$];
  bit res_plan_valid [4][8];
  bit [511:0] res_plan_data [4][8];
  int inject_missing [4];
  int inject_spurious [4];
  longint opd_ignore_until = 9;
  longint measure_first [4];
  longint measure_last [4];
  int measure_count [4];
  longint quarters_checked = 0;
  longint lanes_compared = 0;
  bit tally_operands = 0;
  int operand_misses = 0;

  // load returns
  typedef struct packed {
    bit [31:0]  load;
    bit [1:0]   simd;
    bit [6:0]   r;
    bit [1:0]   quarter;
    bit [15:0]  mask;
    bit [511:0] data;
  } return_t;

  typedef struct {
    int        simd;
    int        r;
    int        link;
    int        quarters_left;
    longint    position;
    bit [63:0] mask;
  } load_t;

  return_t return_queue [2][$];
  bit [1:0] ret_offering = '0;
  int return_idle_percent [2];
  bit returns_in_reset = 0;
  longint ret_taken [2][4];
  longint ret_done_count [4];
  longint ret_progress [4];
  load_t loads [int];
  int next_load = 1;
  longint quarters_returned = 0;
  bit loads_random = 0;
  int load_gap = 32;
  longint ret_offer_cycle [2];
  longint ret_take_cycle [4][$];
  longint ret_last_take [2];
  int ret_wait_limit = 0;
  longint ret_wait_worst = 0;
  longint ret_offer_worst = 0;
  int loads_random_percent = 0;
  int load_reg_lo = 0;
  int load_reg_count = 8;
  int load_partial_percent = 50;
  bit [3:0] load_simds = '1;

  // stores
  typedef struct {
    store_data_t data;
    longint      issued;
  } store_record_t;

  store_record_t store_expect [2][4][$];
  int store_quarter [2][4];
  int st_ready_mode [2];
  int st_ready_percent [2];
  int st_ready_delay [2];
  int st_wait [2];
  bit [1:0] st_hold = '0;
  bit [1:0] st_hold_simd [2];
  bit [7:0] st_hold_tag [2];
  bit [1:0] st_hold_quarter [2];
  bit [15:0] st_hold_mask [2];
  bit [511:0] st_hold_data [2];
  int st_other_run [2][4];
  longint st_done_count [4];
  longint store_quarters = 0;

  // scalar unit
  typedef struct packed {
    bit [1:0]  simd;
    bit [7:0]  index;
    bit        write;
    bit [31:0] wdata;
  } scalar_request_t;

  typedef struct {
    bit [31:0] value;
    bit        known;
    longint    cycle;
  } scalar_read_t;

  typedef struct {
    longint taken_edge;
    int     simd;
    int     index;
  } scalar_write_t;

  scalar_request_t scalar_queue [$];
  bit scalar_offering = 0;
  int scalar_idle_percent = 0;
  bit scalars_in_reset = 0;
  bit scalar_random = 0;
  int scalar_random_percent = 0;
  int scalar_write_percent = 50;
  int scalar_pool_lo = 0;
  int scalar_pool_count = 16;
  bit [3:0] scalar_simds = '1;
  scalar_read_t scalar_reads [$];
  longint scalar_write_edge [4][256];
  longint scalar_read_edge [4][256];
  scalar_write_t recent_scalar_writes [$];
  longint scalar_requests = 0;
  longint scalar_same_edge = 0;
  longint scalar_third_edge = 0;

  // AXI4-Lite master
  typedef struct {
    int        id;
    bit        write;
    bit [17:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strb;
    bit        starved;
    bit        pair;
    int        order;
  } axi_request_t;

  typedef struct {
    axi_request_t req;
    bit [1:0]     resp;
    bit [31:0]    rdata;
    bit           rknown;
    bit           uncertain;
    bit           reset_hit;
    bit           is_vector;
    bit           is_scalar;
    int           simd;
    int           r;
    int           lane;
    int           index;
    bit           applied;
    bit [31:0]    old_value;
    bit           old_known;
    bit           addr_done;
    bit           data_done;
    longint       addr_cycle;
  } axi_active_t;

  typedef struct {
    bit [17:0] addr;
    bit [31:0] old_value;
    bit        old_known;
    bit [31:0] new_value;
  } cutoff_t;

  axi_request_t axi_queue [$];
  int axi_next_id = 1;
  bit [1:0] axi_resp_of [int];
  bit [31:0] axi_data_of [int];
  axi_active_t axi_rd;
  axi_active_t axi_wr;
  int axi_rd_state = 0;
  int axi_wr_state = 0;
  int axi_wr_edges = 0;
  longint vector_latency_min = 100;
  int axi_ready_percent = 100;
  bit axi_in_reset = 0;
  bit axi_r_hold = 0;
  bit [31:0] axi_r_hold_data = '0;
  bit [1:0] axi_r_hold_resp = '0;
  bit axi_b_hold = 0;
  bit [1:0] axi_b_hold_resp = '0;
  cutoff_t cutoffs [$];
  longint axi_accesses = 0;
  bit axi_random = 0;
  int axi_random_percent = 0;
  int axi_vector_lo = 0;
  int axi_vector_count = 8;
  int axi_scalar_lo = 16;
  int axi_scalar_count = 8;
  bit axi_restart_watch = 0;
  int axi_quiet_faults = 0;
  int axi_quiet_notes = 0;
  bit power_up_watch = 1;
  int power_up_faults = 0;
  bit [3:0] power_up_phases = '0;
  longint axi_last_begin = -1;

  // addresses
  function automatic bit [17:0] vector_address(int s, int r, int l);
    return 18'h20000 + 18'(s * 'h8000 + r * 'h100 + l * 4);
  endfunction

  function automatic bit [17:0] scalar_address(int s, int i);
    return 18'h01000 + 18'(s * 'h400 + i * 4);
  endfunction

  function automatic bit [17:0] drops_address(int s);
    return 18'h00010 + 18'(s * 4);
  endfunction

  // tell the core state as the control side sees it
  function automatic bit core_settled();
    if (rst_n) return core_high_edge >= 0 && cycle >= core_high_edge + 16;
    return cycle >= core_low_edge + 12;
  endfunction

  // tell whether an output is still undefined in the power-up reset
  // Registers hold undefined values after power-up. An output that the reset reaches through
  // register stages is judged only from cycle X + stages of the power-up reset, where X is 1.
  function automatic bit power_up_undefined(int stages);
    return core_low_edge == 1 && cycle < core_low_edge + stages;
  endfunction

  function automatic bit register_protected(int s, int r);
    if (load_reserved[s][r]) return 1;
    if (vdbg_protect[s] && vdbg_reg[s] == 7'(r)) return 1;
    if (cycle < vdbg_hold_until[s] && vdbg_hold_reg[s] == 7'(r)) return 1;
    return 0;
  endfunction

  function automatic bit scalar_protected(int s, int i);
    if (sdbg_protect[s] && sdbg_index[s] == 8'(i)) return 1;
    if (cycle < sdbg_hold_until[s] && sdbg_hold_index[s] == 8'(i)) return 1;
    return 0;
  endfunction

  function automatic bit store_source(int s, int r);
    foreach (outstanding_stores[s][i])
      if (outstanding_stores[s][i] == 7'(r)) return 1;
    return 0;
  endfunction

  // operations
  function automatic void queue_op(int s, operation_t op, entry_kind_t kind = ENTRY_OP, bit measured = 0);
    entry_t e;
    e.kind = kind;
    e.op = op;
    e.measured = measured;
    issue_queue[s].push_back(e);
  endfunction

  function automatic void queue_empty(int s, int windows);
    for (int i = 0; i < windows; i++) queue_op(s, draw.junk_operation(), ENTRY_EMPTY);
  endfunction

  function automatic int pick_reg(int s);
    return mix[s].reg_lo + draw.urand(mix[s].reg_count);
  endfunction

  function automatic operation_t random_operation(int s);
    operation_t op;
    bit dependent;
    op = draw.junk_operation();
    if (draw.chance(mix[s].percent_store)) begin
      op.store = 1;
      op.src0 = 7'(pick_reg(s));
      op.mask = draw.chance(50) ? '1 : draw.random_mask();
      op.link = (mix[s].store_link < 0) ? (draw.rand32() % 2 == 1) : mix[s].store_link[0];
      return op;
    end
    op.store = 0;
    op.nsrc = draw.chance(mix[s].percent_three) ? 2'd3 : 2'(draw.urand(4));
    op.scalar = {draw.chance(mix[s].percent_scalar), draw.chance(mix[s].percent_scalar), draw.chance(mix[s].percent_scalar)};
    op.sgpr = 8'(mix[s].sgpr_lo + draw.urand(mix[s].sgpr_count));
    dependent = draw.chance(mix[s].percent_dependent);
    op.src0 = (dependent && draw.urand(3) == 0) ? last_dst[s] : 7'(pick_reg(s));
    op.src1 = (dependent && draw.urand(3) == 1) ? last_dst[s] : 7'(pick_reg(s));
    op.src2 = (dependent && draw.urand(3) == 2) ? last_dst[s] : 7'(pick_reg(s));
    if (dependent && op.nsrc != 0 && op.src0 != last_dst[s] && op.src1 != last_dst[s] && op.src2 != last_dst[s]) begin
      op.src0 = last_dst[s];
      op.scalar[0] = 0;
    end
    op.wr = !draw.chance(mix[s].percent_nowrite);
    op.dst = (draw.chance(20)) ? last_dst[s] : 7'(pick_reg(s));
    op.mask = draw.chance(mix[s].percent_partial) ? draw.partial_mask() : '1;
    return op;
  endfunction

  function automatic bit op_blocked(int s, operation_t op, bit extra_store);
    bit [127:0] used;
    longint distance;
    used = registers_used(op);
    for (int r = 0; r < 128; r++)
      if (used[r] && register_protected(s, r)) return 1;
    if (writes(op) && store_source(s, op.dst)) return 1;
    if (op.store && !extra_store && outstanding_stores[s].size() >= 4) return 1;
    if (reads_scalar(op)) begin
      if (scalar_protected(s, op.sgpr)) return 1;
      distance = cycle + 1 - scalar_write_edge[s][op.sgpr];
      if (distance == 1 || distance == 2) return 1;
    end
    return 0;
  endfunction

  function automatic void drive_operation(int s, operation_t op, bit valid);
    iss_valid[s] = valid;
    iss_store[s] = op.store;
    iss_nsrc[s] = op.nsrc;
    iss_src0[s] = op.src0;
    iss_src1[s] = op.src1;
    iss_src2[s] = op.src2;
    iss_scalar[s] = op.scalar;
    iss_sgpr[s] = op.sgpr;
    iss_wr[s] = op.wr;
    iss_dst[s] = op.dst;
    iss_mask[s] = op.mask;
    iss_tag[s] = op.tag;
    iss_link[s] = op.link;
  endfunction

  function automatic void drop_operation(int s, operation_t op, string why);
    drive_operation(s, op, 1);
    model.drop(s);
    drops_made++;
    note($sformatf("SIMD %0d: operation driven against %s, expected to be dropped", s, why));
  endfunction

  function automatic void issue_operation(int s, operation_t op, bit measured);
    bit [127:0] used;
    issued_t record;
    store_record_t stored;
    delivery_t delivery;
    drive_operation(s, op, 1);
    used = registers_used(op);
    for (int r = 0; r < 128; r++)
      if (used[r]) last_use[s][r] = cycle;
    record.cycle = cycle;
    record.op = op;
    recent_ops[s].push_back(record);
    if (recent_ops[s].size() > 8) void'(recent_ops[s].pop_front());
    if (op.store) begin
      stored.data = model.store(s, op);
      stored.issued = cycle;
      store_expect[op.link][s].push_back(stored);
      outstanding_stores[s].push_back(op.src0);
      stores_issued[s]++;
    end else begin
      delivery.first = cycle + 7;
      delivery.opd = model.execute(s, op);
      delivery.measured = measured;
      deliveries[s].push_back(delivery);
      if (reads_scalar(op)) begin
        scalar_ops++;
        scalar_read_edge[s][op.sgpr] = cycle + 1;
        if (cycle + 1 - scalar_write_edge[s][op.sgpr] == 3) scalar_third_edge++;
      end
    end
    if (writes(op) && op.mask != '1) partial_ops++;
    if (takes_two_windows(op, STAGING_ROWS)) begin
      second_window[s] = 1;
      two_window_ops++;
    end
    if (writes(op)) last_dst[s] = op.dst;
    operations[s]++;
  endfunction

  task automatic drive_issue(int s);
    entry_t e;
    operation_t op;
    issued_t timed;
    bit issued;
    drive_operation(s, draw.junk_operation(), 0);
    if (iss_active[s] && !active_driven[s]) begin
      first_window_pending[s] = 1;
      first_window_issued[s] = 0;
    end
    active_driven[s] = iss_active[s];

    // drive an operation in the cycle that takes rst_n low, lost with the reset
    // It reads the last destination in all three operands, so its plan holds bypass selects.
    if (issue_at_reset[s] && !rst_n && cycle == core_low_edge - 1 && iss_active[s] && iss_window[s]) begin
      issue_at_reset[s] = 0;
      op = draw.alu_op(3, 3'b000, 0, last_dst[s], last_dst[s], last_dst[s], last_dst[s], 64'h0000_0000_0000_FFFF);
      drive_operation(s, op, 1);
      model.forget(s, op.dst, op.mask);
      note($sformatf("SIMD %0d: write of v%0d from v%0d under mask %016h driven in the cycle that takes rst_n low",
                     s, op.dst, op.src0, op.mask));
      return;
    end
    if (!rst_n || !iss_active[s]) begin
      if (junk_when_inactive[s] && !iss_active[s] && draw.chance(50)) begin
        iss_valid[s] = 1;
        ignored_ops++;
      end
      return;
    end

    // drive an operation off the window, to be dropped
    if (timed_ops[s].size() > 0 && timed_ops[s][0].cycle <= cycle) begin
      timed = timed_ops[s].pop_front();
      if (timed.cycle != cycle || iss_window[s])
        fail($sformatf("SIMD %0d: operation timed for cycle %0d not driven off the window", s, timed.cycle));
      drop_operation(s, timed.op, $sformatf("the window cadence, cycle %0d after a strobe", cycle - last_window[s]));
      return;
    end
    if (!iss_window[s]) begin
      if (issue_queue[s].size() > 0 && issue_queue[s][0].kind == ENTRY_OFF_WINDOW && cycle - last_window[s] < 4) begin
        e = issue_queue[s].pop_front();
        drop_operation(s, e.op, "the window cadence");
      end
      return;
    end
    last_window[s] = cycle;

    // leave three empty windows for a waiting debug access
    if (!ignore_dbg_wait[s] && iss_dbg_wait[s] && !gap_for_wait[s] && gap_left[s] == 0) begin
      gap_left[s] = 3;
      gap_for_wait[s] = 1;
      gap_for_access[s] = vdbg_pending[s];
      gap_rearm[s] = 0;
      gaps_for_debug++;
    end
    if (!iss_dbg_wait[s]) gap_for_wait[s] = 0;

    issued = 0;
    if (second_window[s]) begin
      second_window[s] = 0;
      if (gap_left[s] == 0 && issue_queue[s].size() > 0 && issue_queue[s][0].kind == ENTRY_BREAK_RULE2) begin
        e = issue_queue[s].pop_front();
        drop_operation(s, e.op, "the second window of a two-window operation");
      end
    end else if (gap_left[s] > 0) begin
    end else if (!ignore_slot_wait[s] && iss_slot_wait[s] && window_history[s] == 3'b111) begin
      slot_wait_gaps++;
    end else if (issue_queue[s].size() > 0) begin
      e = issue_queue[s][0];
      if (e.kind == ENTRY_EMPTY) begin
        void'(issue_queue[s].pop_front());
      end else if (e.kind != ENTRY_OFF_WINDOW && !op_blocked(s, e.op, e.kind == ENTRY_EXTRA_STORE)) begin
        void'(issue_queue[s].pop_front());
        if (e.kind == ENTRY_EXTRA_STORE && outstanding_stores[s].size() >= 4) begin
          drop_operation(s, e.op, "the store limit");
        end else begin
          issue_operation(s, e.op, e.measured);
          issued = 1;
        end
      end
    end else if (random_issue[s] && draw.chance(mix[s].percent_issue)) begin
      for (int attempt = 0; attempt < 6 && !issued; attempt++) begin
        op = random_operation(s);
        if (!op_blocked(s, op, 0)) begin
          issue_operation(s, op, 0);
          issued = 1;
        end
      end
      if (issued && second_window[s] && draw.chance(break_rule2_percent))
        queue_op(s, random_operation(s), ENTRY_BREAK_RULE2);
      else if (issued && draw.chance(off_window_percent))
        queue_op(s, random_operation(s), ENTRY_OFF_WINDOW);
    end

    window_history[s] = {window_history[s][1:0], issued};
    if (!issued) windows_empty++;
    if (first_window_pending[s]) begin
      first_window_pending[s] = 0;
      first_window_issued[s] = issued;
    end
    // Keep the register protected after a control reset cut an access, because the gap may have
    // served the cut access still waiting in the core and not the pending one.
    if (gap_left[s] > 0 && !issued) begin
      gap_left[s]--;
      if (gap_left[s] == 0 && gap_for_access[s] && vdbg_pending[s] && cycle >= dbg_exempt_until[s]) vdbg_protect[s] = 0;
    end
    if (gap_for_wait[s] && gap_left[s] == 0) begin
      gap_rearm[s]++;
      if (gap_rearm[s] >= 8) gap_for_wait[s] = 0;
    end
  endtask

  // drive results three cycles after each operand quarter
  task automatic drive_results(int s);
    int slot;
    bit valid;
    bit [511:0] data;
    slot = int'(cycle % 8);
    valid = res_plan_valid[s][slot];
    data = valid ? res_plan_data[s][slot] : draw.rand512();
    res_plan_valid[s][slot] = 0;
    if (rst_n && iss_active[s]) begin
      if (valid && inject_missing[s] > 0) begin
        valid = 0;
        inject_missing[s]--;
        model.result_error(s);
        note($sformatf("SIMD %0d: res_valid held low in a result cycle", s));
      end else if (!valid && inject_spurious[s] > 0 && deliveries[s].size() == 0) begin
        valid = 1;
        inject_spurious[s]--;
        model.result_error(s);
        note($sformatf("SIMD %0d: res_valid raised outside the result cycles", s));
      end
    end
    res_valid[s] = valid;
    res_data[s] = data;
  endtask

  task automatic sample_operands(int s);
    bit [511:0] actual [3];
    bit [511:0] result;
    delivery_t d;
    int q;
    int lane;
    bit [31:0] expected_lane;
    bit [31:0] actual_lane;
    actual[0] = opd_src0[s];
    actual[1] = opd_src1[s];
    actual[2] = opd_src2[s];
    if (cycle < opd_ignore_until) return;
    if (deliveries[s].size() > 0 && cycle > deliveries[s][0].first + 3)
      fail($sformatf("SIMD %0d: quarters of the operation issued in cycle %0d were not delivered",
                     s, deliveries[s][0].first - 7));
    checks++;
    if (deliveries[s].size() > 0 && cycle >= deliveries[s][0].first) begin
      d = deliveries[s][0];
      q = int'(cycle - d.first);
      if (!opd_valid[s])
        fail($sformatf("SIMD %0d quarter %0d: opd_valid low, expected quarter %0d of the operation issued in cycle %0d (seven cycles after issue)",
                       s, q, q, d.first - 7));
      if (opd_quarter[s] != 2'(q))
        fail($sformatf("SIMD %0d quarter %0d: opd_quarter is %0d", s, q, opd_quarter[s]));
      for (int k = 0; k < 3; k++)
        for (int l = 0; l < 16; l++) begin
          expected_lane = d.opd.value[q][k][32 * l +: 32];
          actual_lane = actual[k][32 * l +: 32];
          if (d.opd.known[q][k][l]) lanes_compared++;
          if (d.opd.known[q][k][l] && expected_lane != actual_lane) begin
            if (!tally_operands)
              fail($sformatf("SIMD %0d quarter %0d operand %0d lane %0d: expected %08h, actual %08h (operation issued in cycle %0d)",
                             s, q, k, 16 * q + l, expected_lane, actual_lane, d.first - 7));
            else begin
              operand_misses++;
              note($sformatf("SIMD %0d quarter %0d operand %0d lane %0d: expected %08h, actual %08h (operation issued in cycle %0d)",
                             s, q, k, 16 * q + l, expected_lane, actual_lane, d.first - 7));
            end
          end
        end
      for (int l = 0; l < 16; l++) begin
        lane = 16 * q + l;
        result[32 * l +: 32] = alu(actual[0][32 * l +: 32], actual[1][32 * l +: 32], actual[2][32 * l +: 32], lane);
      end
      res_plan_valid[s][(cycle + 3) % 8] = 1;
      res_plan_data[s][(cycle + 3) % 8] = result;
      quarters_checked++;
      if (q == 0 && d.measured) begin
        if (measure_count[s] == 0) measure_first[s] = cycle;
        measure_last[s] = cycle;
        measure_count[s]++;
      end
      if (q == 3) void'(deliveries[s].pop_front());
    end else begin
      if (opd_valid[s] || actual[0] != '0 || actual[1] != '0 || actual[2] != '0)
        fail($sformatf("SIMD %0d: operand port not idle (opd_valid %0d, quarter %0d) in a cycle without a quarter",
                       s, opd_valid[s], opd_quarter[s]));
    end
  endtask

  // load returns
  function automatic bit load_allowed(int s, int r);
    if (register_protected(s, r)) return 0;
    if (store_source(s, r)) return 0;
    if (cycle - last_use[s][r] < load_gap) return 0;
    return 1;
  endfunction

  function automatic void request_load(int s, int r, int link, bit [63:0] mask, bit shuffle);
    load_t load;
    return_t quarter;
    int order [4];
    int swap;
    int other;
    load.simd = s;
    load.r = r;
    load.link = link;
    load.quarters_left = 4;
    load.position = 0;
    load.mask = mask;
    loads[next_load] = load;
    load_reserved[s][r] = 1;
    for (int q = 0; q < 4; q++) order[q] = q;
    if (shuffle)
      for (int q = 3; q > 0; q--) begin
        other = draw.urand(q + 1);
        swap = order[q];
        order[q] = order[other];
        order[other] = swap;
      end
    for (int i = 0; i < 4; i++) begin
      quarter.load = 32'(next_load);
      quarter.simd = 2'(s);
      quarter.r = 7'(r);
      quarter.quarter = 2'(order[i]);
      quarter.mask = mask[16 * order[i] +: 16];
      quarter.data = draw.rand512();
      return_queue[link].push_back(quarter);
    end
    next_load++;
  endfunction

  // one return quarter, with no reservation, so that a test can place it against an operation
  function automatic void request_return(int s, int r, int link, int q, bit [15:0] mask);
    load_t load;
    return_t quarter;
    load.simd = s;
    load.r = r;
    load.link = link;
    load.quarters_left = 1;
    load.position = 0;
    load.mask = 64'(mask) << (16 * q);
    loads[next_load] = load;
    quarter.load = 32'(next_load);
    quarter.simd = 2'(s);
    quarter.r = 7'(r);
    quarter.quarter = 2'(q);
    quarter.mask = mask;
    quarter.data = draw.rand512();
    return_queue[link].push_back(quarter);
    next_load++;
  endfunction

  function automatic bit loads_pending(int s);
    foreach (loads[id])
      if (loads[id].simd == s) return 1;
    return 0;
  endfunction

  task automatic drive_returns(int link);
    return_t quarter;
    if (ret_offering[link]) return;
    ret_valid[link] = 0;
    ret_simd[link] = 2'(draw.rand32());
    ret_reg[link] = 7'(draw.rand32());
    ret_quarter[link] = 2'(draw.rand32());
    ret_mask[link] = 16'(draw.rand32());
    ret_data[link] = draw.rand512();
    if (!rst_n && !returns_in_reset) return;
    if (return_queue[link].size() == 0 || draw.chance(return_idle_percent[link])) return;
    quarter = return_queue[link][0];
    ret_valid[link] = 1;
    ret_simd[link] = quarter.simd;
    ret_reg[link] = quarter.r;
    ret_quarter[link] = quarter.quarter;
    ret_mask[link] = quarter.mask;
    ret_data[link] = quarter.data;
    ret_offering[link] = 1;
    ret_offer_cycle[link] = cycle;
  endtask

  task automatic sample_returns(int link);
    return_t quarter;
    int s;
    int id;
    if (!(ret_valid[link] && ret_ready[link])) return;
    if (!ret_offering[link]) fail($sformatf("link %0d: return taken with no quarter offered", link));
    quarter = return_queue[link].pop_front();
    ret_offering[link] = 0;
    s = int'(quarter.simd);
    id = int'(quarter.load);
    model.load_quarter(s, int'(quarter.r), int'(quarter.quarter), quarter.mask, quarter.data);
    ret_taken[link][s]++;
    ret_take_cycle[s].push_back(cycle);
    ret_last_take[link] = cycle;
    if (cycle - ret_offer_cycle[link] > ret_offer_worst) ret_offer_worst = cycle - ret_offer_cycle[link];
    quarters_returned++;
    if (ret_taken[0][s] + ret_taken[1][s] == ret_done_count[s] + 1) ret_progress[s] = cycle;
    if (loads.exists(id)) begin
      loads[id].quarters_left--;
      if (loads[id].quarters_left == 0) loads[id].position = ret_taken[link][s];
    end
  endtask

  function automatic bit done_ignored();
    return cycle >= core_low_edge - 1 && (core_high_edge < 0 || cycle < core_high_edge + 6);
  endfunction

  task automatic sample_done_pulses();
    int released [$];
    int s;
    for (int t = 0; t < 4; t++) begin
      if (iss_ret_done[t] && !done_ignored()) begin
        ret_done_count[t]++;
        ret_progress[t] = cycle;
        ret_done_last[t] = cycle;
        slot_wait_fall[t] = -1;
        checks++;
        if (ret_done_count[t] > ret_taken[0][t] + ret_taken[1][t])
          fail($sformatf("SIMD %0d: iss_ret_done pulse with no return quarter outstanding", t));
        if (ret_take_cycle[t].size() > 0 && cycle - ret_take_cycle[t][0] > ret_wait_worst) ret_wait_worst = cycle - ret_take_cycle[t][0];
        if (ret_take_cycle[t].size() > 0) void'(ret_take_cycle[t].pop_front());
      end

      // check the bound on a return quarter's write
      // Pulses are paired with quarters in the order taken, which is exact while each SIMD takes
      // its returns from one link.
      if (ret_wait_limit > 0 && ret_take_cycle[t].size() > 0 && cycle - ret_take_cycle[t][0] > ret_wait_limit)
        fail($sformatf("SIMD %0d: return quarter taken in cycle %0d not written within %0d cycles",
                       t, ret_take_cycle[t][0], ret_wait_limit));
      if (iss_st_done[t] && !done_ignored()) begin
        checks++;
        if (outstanding_stores[t].size() == 0)
          fail($sformatf("SIMD %0d: iss_st_done pulse with no store outstanding", t));
        void'(outstanding_stores[t].pop_front());
        st_done_count[t]++;
      end
      // check the wait reports against what waits
      if (iss_slot_wait[t]) slot_wait_cycles[t]++;
      if (iss_dbg_wait[t]) dbg_wait_cycles[t]++;

      // check that a raised iss_slot_wait stays up until a return is written
      if (slot_wait_watch[t] && slot_wait_seen[t] && !iss_slot_wait[t] && cycle - ret_done_last[t] > 8)
        slot_wait_fall[t] = cycle;
      if (slot_wait_watch[t] && slot_wait_fall[t] >= 0 && cycle - slot_wait_fall[t] > 8)
        fail($sformatf("SIMD %0d: iss_slot_wait fell in cycle %0d while its return quarter still waited", t, slot_wait_fall[t]));
      if (!slot_wait_watch[t]) slot_wait_fall[t] = -1;
      slot_wait_seen[t] = iss_slot_wait[t];
      if (iss_slot_wait[t] && !done_ignored() && ret_done_count[t] == ret_taken[0][t] + ret_taken[1][t] &&
          outstanding_stores[t].size() == 0) slot_wait_alone[t]++;
      else slot_wait_alone[t] = 0;
      if (slot_wait_alone[t] > 4) fail($sformatf("SIMD %0d: iss_slot_wait high with no return or store outstanding", t));
      if (iss_dbg_wait[t] && !done_ignored() && vdbg_outstanding[t] == 0 && cycle >= dbg_exempt_until[t]) dbg_wait_alone[t]++;
      else dbg_wait_alone[t] = 0;
      if (dbg_wait_alone[t] > 2) fail($sformatf("SIMD %0d: iss_dbg_wait high with no vector debug access outstanding", t));
      if (ret_done_count[t] < ret_taken[0][t] + ret_taken[1][t] && cycle - ret_progress[t] > 2000)
        fail($sformatf("SIMD %0d: a return quarter taken in cycle %0d or later was not written", t, ret_progress[t]));
    end
    foreach (loads[id])
      if (loads[id].quarters_left == 0) begin
        s = loads[id].simd;
        if (ret_done_count[s] - ret_taken[1 - loads[id].link][s] >= loads[id].position) released.push_back(id);
      end
    foreach (released[i]) begin
      load_reserved[loads[released[i]].simd][loads[released[i]].r] = 0;
      loads.delete(released[i]);
    end
  endtask

  // store links
  task automatic drive_store_ready(int link);
    if (st_valid[link]) st_wait[link]++;
    else st_wait[link] = 0;
    case (st_ready_mode[link])
      0: st_ready[link] = 1;
      1: st_ready[link] = draw.chance(st_ready_percent[link]);
      2: st_ready[link] = !st_ready[link];
      3: st_ready[link] = 0;
      default: st_ready[link] = st_wait[link] > st_ready_delay[link];
    endcase
  endtask

  task automatic sample_stores(int link);
    store_record_t record;
    int s;
    int q;
    bit [31:0] expected_lane;
    bit [31:0] actual_lane;
    if (power_up_undefined(2)) begin
      st_hold[link] = 0;
      return;
    end
    if (!st_valid[link]) begin
      if (st_hold[link] && !(cycle >= core_low_edge && core_high_edge < 0))
        fail($sformatf("link %0d: st_valid fell before the transfer", link));
      st_hold[link] = 0;
      return;
    end
    if (st_hold[link]) begin
      checks++;
      if (st_simd[link] != st_hold_simd[link] || st_tag[link] != st_hold_tag[link] ||
          st_quarter[link] != st_hold_quarter[link] || st_mask[link] != st_hold_mask[link] ||
          st_data[link] != st_hold_data[link])
        fail($sformatf("link %0d: store quarter changed while st_ready was low", link));
    end
    if (!st_ready[link]) begin
      st_hold[link] = 1;
      st_hold_simd[link] = st_simd[link];
      st_hold_tag[link] = st_tag[link];
      st_hold_quarter[link] = st_quarter[link];
      st_hold_mask[link] = st_mask[link];
      st_hold_data[link] = st_data[link];
      return;
    end
    st_hold[link] = 0;
    st_wait[link] = 0;
    s = int'(st_simd[link]);
    if (store_expect[link][s].size() == 0)
      fail($sformatf("link %0d: store quarter from SIMD %0d (tag %02h quarter %0d) with no store expected",
                     link, s, st_tag[link], st_quarter[link]));
    record = store_expect[link][s][0];
    q = store_quarter[link][s];
    checks++;
    if (st_quarter[link] != 2'(q) || st_tag[link] != record.data.tag || st_mask[link] != record.data.mask[16 * q +: 16])
      fail($sformatf("link %0d SIMD %0d quarter %0d: expected tag %02h quarter %0d mask %04h, actual tag %02h quarter %0d mask %04h",
                     link, s, q, record.data.tag, q, record.data.mask[16 * q +: 16], st_tag[link], st_quarter[link], st_mask[link]));
    for (int l = 0; l < 16; l++) begin
      expected_lane = record.data.data[q][32 * l +: 32];
      actual_lane = st_data[link][32 * l +: 32];
      if (record.data.known[q][l]) lanes_compared++;
      if (record.data.known[q][l] && expected_lane != actual_lane)
        fail($sformatf("link %0d SIMD %0d quarter %0d lane %0d: store data expected %08h, actual %08h (store issued in cycle %0d)",
                       link, s, q, 16 * q + l, expected_lane, actual_lane, record.issued));
    end
    store_quarters++;
    if (q == 3) begin
      void'(store_expect[link][s].pop_front());
      store_quarter[link][s] = 0;
    end else begin
      store_quarter[link][s] = q + 1;
    end

    // check that no SIMD starves on the link
    // A SIMD whose older store still waits on the other link is held by issue order and is skipped.
    for (int t = 0; t < 4; t++) begin
      if (t == s || store_expect[link][t].size() == 0 || cycle - store_expect[link][t][0].issued < 64 ||
          (store_expect[1 - link][t].size() > 0 && store_expect[1 - link][t][0].issued < store_expect[link][t][0].issued))
        st_other_run[link][t] = 0;
      else st_other_run[link][t]++;
      if (st_other_run[link][t] > 48)
        fail($sformatf("link %0d: SIMD %0d kept waiting while 48 quarters of other SIMDs left", link, t));
    end
  endtask

  // scalar unit
  function automatic void random_scalar_request();
    scalar_request_t request;
    int s;
    int i;
    int picks [$];
    for (int t = 0; t < 4; t++)
      if (scalar_simds[t]) picks.push_back(t);
    s = picks[draw.urand(picks.size())];
    i = scalar_pool_lo + draw.urand(scalar_pool_count);
    if (scalar_protected(s, i)) return;
    request.simd = 2'(s);
    request.index = 8'(i);
    request.write = draw.chance(scalar_write_percent);
    request.wdata = draw.rand32();
    scalar_queue.push_back(request);
  endfunction

  task automatic drive_scalar();
    scalar_request_t request;
    if (scalar_offering) return;
    sclr_valid = 0;
    sclr_simd = 2'(draw.rand32());
    sclr_index = 8'(draw.rand32());
    sclr_write = draw.rand32() % 2 == 1;
    sclr_wdata = draw.rand32();
    if (!rst_n && !scalars_in_reset) return;
    if (scalar_queue.size() == 0 && scalar_random && rst_n && draw.chance(scalar_random_percent)) random_scalar_request();
    if (scalar_queue.size() == 0 || draw.chance(scalar_idle_percent)) return;
    request = scalar_queue[0];
    if (scalar_protected(int'(request.simd), int'(request.index))) return;
    sclr_valid = 1;
    sclr_simd = request.simd;
    sclr_index = request.index;
    sclr_write = request.write;
    sclr_wdata = request.wdata;
    scalar_offering = 1;
  endtask

  task automatic sample_scalar();
    scalar_request_t request;
    scalar_read_t expected;
    scalar_write_t written;
    int s;
    int i;
    if (sclr_rvalid && !power_up_undefined(2) && !(cycle >= core_low_edge + 2 && (core_high_edge < 0 || cycle < core_high_edge + 3))) begin
      checks++;
      if (scalar_reads.size() == 0) fail("sclr_rvalid with no read outstanding");
      expected = scalar_reads.pop_front();
      if (cycle < expected.cycle + 2)
        fail($sformatf("sclr read taken in cycle %0d answered in cycle %0d", expected.cycle, cycle));
      if (expected.known && sclr_rdata != expected.value)
        fail($sformatf("sclr read taken in cycle %0d: expected %08h, actual %08h", expected.cycle, expected.value, sclr_rdata));
    end
    if (scalar_reads.size() > 0 && cycle - scalar_reads[0].cycle > 200)
      fail($sformatf("sclr read taken in cycle %0d not answered", scalar_reads[0].cycle));
    if (!(sclr_valid && sclr_ready)) return;
    if (!scalar_offering) fail("scalar request taken with none offered");
    request = scalar_queue.pop_front();
    scalar_offering = 0;
    scalar_requests++;
    s = int'(request.simd);
    i = int'(request.index);
    if (request.write) begin
      model.scalar_write(s, i, request.wdata);
      scalar_write_edge[s][i] = cycle + 1;
      if (scalar_read_edge[s][i] == cycle + 1) scalar_same_edge++;
      written.taken_edge = cycle + 1;
      written.simd = s;
      written.index = i;
      recent_scalar_writes.push_back(written);
      if (recent_scalar_writes.size() > 8) void'(recent_scalar_writes.pop_front());
    end else begin
      expected.value = model.sreg[s][i];
      expected.known = model.sknown[s][i];
      expected.cycle = cycle;
      scalar_reads.push_back(expected);
    end
  endtask

  // AXI4-Lite master
  function automatic int axi_submit(bit write, bit [17:0] addr, bit [31:0] wdata, bit [3:0] strb,
                                    bit starved = 0, bit pair = 0, int order = -1);
    axi_request_t request;
    request.id = axi_next_id++;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.strb = strb;
    request.starved = starved;
    request.pair = pair;
    request.order = (order < 0) ? draw.urand(3) : order;
    axi_queue.push_back(request);
    return request.id;
  endfunction

  function automatic void axi_decode(ref axi_active_t t);
    bit [17:0] addr;
    addr = t.req.addr;
    t.is_vector = addr >= 18'h20000 && addr[1:0] == 2'b00;
    t.is_scalar = addr >= 18'h01000 && addr <= 18'h01FFC && addr[1:0] == 2'b00;
    t.simd = t.is_vector ? int'(addr[16:15]) : int'(addr[11:10]);
    t.r = int'(addr[14:8]);
    t.lane = int'(addr[7:2]);
    t.index = int'(addr[9:2]);
  endfunction

  function automatic bit axi_can_start(axi_request_t request);
    axi_active_t t;
    t.req = request;
    axi_decode(t);
    if (!ctl_rst_n && !axi_in_reset) return 0;
    if (!(t.is_vector || t.is_scalar)) return 1;
    if (!core_settled()) return 0;
    if (t.is_vector) begin
      if (load_reserved[t.simd][t.r]) return 0;
      if (request.write && store_source(t.simd, t.r)) return 0;
      if (request.write && cycle < vdbg_hold_until[t.simd] && vdbg_hold_reg[t.simd] == 7'(t.r)) return 0;
    end
    if (t.is_scalar) begin
      if (scalar_offering && scalar_queue[0].simd == 2'(t.simd) && scalar_queue[0].index == 8'(t.index)) return 0;
      foreach (scalar_queue[i])
        if (scalar_queue[i].simd == 2'(t.simd) && scalar_queue[i].index == 8'(t.index)) return 0;
      if (cycle - scalar_write_edge[t.simd][t.index] < 8) return 0;
      if (request.write && cycle < sdbg_hold_until[t.simd] && sdbg_hold_index[t.simd] == 8'(t.index)) return 0;
    end
    return 1;
  endfunction

  function automatic void axi_begin(axi_request_t request);
    axi_active_t t;
    t.req = request;
    t.uncertain = 0;
    t.reset_hit = 0;
    t.applied = 0;
    t.addr_done = 0;
    t.data_done = 0;
    t.addr_cycle = cycle;
    axi_decode(t);
    model.core_ready = rst_n;
    model.status_known = core_settled();
    model.status_value = rst_n ? 32'h0000_00F1 : 32'h0000_0000;
    if (t.is_vector) begin
      t.old_value = model.vreg[t.simd][t.r][t.lane];
      t.old_known = model.vknown[t.simd][t.r][t.lane];
    end else if (t.is_scalar) begin
      t.old_value = model.sreg[t.simd][t.index];
      t.old_known = model.sknown[t.simd][t.index];
    end
    model.axi_access(request.write, request.addr, request.wdata, request.strb, request.starved, t.resp, t.rdata, t.rknown);
    t.applied = request.write && t.resp == OKAY && (t.is_vector || t.is_scalar);
    if (t.is_vector) vdbg_outstanding[t.simd]++;
    if (t.resp == OKAY && t.is_vector) begin
      vdbg_pending[t.simd] = 1;
      vdbg_protect[t.simd] = 1;
      vdbg_reg[t.simd] = 7'(t.r);
    end
    if (t.resp == OKAY && t.is_scalar) begin
      sdbg_protect[t.simd] = 1;
      sdbg_index[t.simd] = 8'(t.index);
    end
    axi_accesses++;
    axi_last_begin = cycle;
    if (request.write) begin
      axi_wr = t;
      axi_wr_state = 1;
    end else begin
      axi_rd = t;
      axi_rd_state = 1;
    end
  endfunction

  function automatic void axi_release(axi_active_t t);
    if (t.is_vector) vdbg_outstanding[t.simd]--;
    if (t.is_vector && t.resp == OKAY) begin
      vdbg_pending[t.simd] = 0;
      vdbg_protect[t.simd] = 0;
    end
    if (t.is_scalar && t.resp == OKAY) sdbg_protect[t.simd] = 0;
  endfunction

  function automatic void axi_finish(axi_active_t t, bit [1:0] resp, bit [31:0] data);
    checks++;
    if (t.uncertain) begin
      if (resp != OKAY && resp != SLVERR)
        fail($sformatf("AXI %s %05h cut by a core reset: response %0d", t.req.write ? "write" : "read", t.req.addr, resp));
      if (resp == SLVERR && t.applied) begin
        if (t.is_vector) model.set_lane(t.simd, t.r, t.lane, t.old_value, t.old_known);
        else model.set_scalar(t.simd, t.index, t.old_value, t.old_known);
      end
    end else if (resp != t.resp) begin
      fail($sformatf("AXI %s %05h: expected response %0d, actual %0d", t.req.write ? "write" : "read", t.req.addr, t.resp, resp));
    end
    if (!t.req.write) begin
      if (resp != OKAY && data != '0)
        fail($sformatf("AXI read %05h: response %0d with data %08h", t.req.addr, resp, data));
      if (resp == OKAY && t.rknown && data != t.rdata)
        fail($sformatf("AXI read %05h: expected %08h, actual %08h", t.req.addr, t.rdata, data));
    end
    if (t.is_vector && resp == OKAY && !t.uncertain && cycle - t.addr_cycle < vector_latency_min)
      vector_latency_min = cycle - t.addr_cycle;
    if (t.req.starved && !t.reset_hit && cycle - t.addr_cycle < 512)
      fail($sformatf("AXI %05h: time-out after %0d cycles, before 128 windows", t.req.addr, cycle - t.addr_cycle));
    if (t.req.starved && !t.reset_hit && cycle - t.addr_cycle > 600 + vector_latency_min)
      fail($sformatf("AXI %05h: time-out only after %0d cycles (fastest access %0d cycles)",
                     t.req.addr, cycle - t.addr_cycle, vector_latency_min));
    if (t.reset_hit && (t.is_vector || t.is_scalar) && t.req.starved && cycle - core_low_edge > 300)
      fail($sformatf("AXI %05h: no response within 300 cycles of the core reset", t.req.addr));
    axi_release(t);
    axi_resp_of[t.req.id] = resp;
    axi_data_of[t.req.id] = data;
  endfunction

  task automatic drive_axi();
    axi_request_t request;
    if (!ctl_rst_n && !axi_in_reset) begin
      axi_arvalid = 0;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_rready = 0;
      axi_bready = 0;
      return;
    end
    if (!ctl_edge_next) return;
    if (axi_rd_state == 0 && axi_wr_state == 0 && axi_queue.size() > 0 && axi_can_start(axi_queue[0])) begin
      request = axi_queue.pop_front();
      axi_begin(request);
      if (request.pair && axi_queue.size() > 0) begin
        request = axi_queue.pop_front();
        axi_begin(request);
      end
    end
    axi_rready = draw.chance(axi_ready_percent);
    axi_bready = draw.chance(axi_ready_percent);
    axi_arvalid = axi_rd_state == 1;
    axi_araddr = axi_arvalid ? axi_rd.req.addr : 18'(draw.rand32());
    axi_arprot = 3'(draw.rand32());
    // one of AW and W may lead by a ctl_clk cycle, never waiting for the other's handshake
    if (axi_wr_state == 1) axi_wr_edges++;
    else axi_wr_edges = 0;
    axi_awvalid = axi_wr_state == 1 && !axi_wr.addr_done && (axi_wr.req.order != 1 || axi_wr_edges > 1);
    axi_awaddr = axi_awvalid ? axi_wr.req.addr : 18'(draw.rand32());
    axi_awprot = 3'(draw.rand32());
    axi_wvalid = axi_wr_state == 1 && !axi_wr.data_done && (axi_wr.req.order != 2 || axi_wr_edges > 1);
    axi_wdata = axi_wvalid ? axi_wr.req.wdata : draw.rand32();
    axi_wstrb = axi_wvalid ? axi_wr.req.strb : 4'(draw.rand32());
  endtask

  task automatic sample_axi();
    if (!ctl_phase || !ctl_rst_n || !ctl_rst_n_prev) return;
    if (cycle == both_high_edge && !axi_restart_watch) return;

    // take the responses
    if (axi_rvalid) begin
      checks++;
      if (axi_rd_state != 2) fail("axi_rvalid with no read address accepted");
      if (axi_r_hold && (axi_rdata != axi_r_hold_data || axi_rresp != axi_r_hold_resp))
        fail("AXI read response changed while axi_rready was low");
      if (axi_rready) begin
        axi_r_hold = 0;
        axi_rd_state = 0;
        axi_finish(axi_rd, axi_rresp, axi_rdata);
      end else begin
        axi_r_hold = 1;
        axi_r_hold_data = axi_rdata;
        axi_r_hold_resp = axi_rresp;
      end
    end else if (axi_r_hold) begin
      fail("axi_rvalid fell before axi_rready");
    end
    if (axi_bvalid) begin
      checks++;
      if (axi_wr_state != 2) fail("axi_bvalid with no write accepted");
      if (axi_b_hold && axi_bresp != axi_b_hold_resp) fail("AXI write response changed while axi_bready was low");
      if (axi_bready) begin
        axi_b_hold = 0;
        axi_wr_state = 0;
        axi_finish(axi_wr, axi_bresp, '0);
      end else begin
        axi_b_hold = 1;
        axi_b_hold_resp = axi_bresp;
      end
    end else if (axi_b_hold) begin
      fail("axi_bvalid fell before axi_bready");
    end

    // record the address and data handshakes
    if (axi_arvalid && axi_arready) begin
      axi_rd.addr_done = 1;
      axi_rd.addr_cycle = cycle;
      axi_rd_state = 2;
    end
    if (axi_awvalid && axi_awready) axi_wr.addr_done = 1;
    if (axi_wvalid && axi_wready) axi_wr.data_done = 1;
    if (axi_wr_state == 1 && axi_wr.addr_done && axi_wr.data_done) begin
      axi_wr.addr_cycle = cycle;
      axi_wr_state = 2;
    end
  endtask

  function automatic void axi_cut(axi_active_t t);
    cutoff_t cut;
    if (t.is_vector) dbg_exempt_until[t.simd] = cycle + 800;
    if (t.applied) begin
      cut.addr = t.req.addr;
      cut.old_value = t.old_value;
      cut.old_known = t.old_known;
      cut.new_value = t.req.wdata;
      cutoffs.push_back(cut);
      if (t.is_vector) begin
        dbg_exempt_until[t.simd] = cycle + 800;
        model.set_lane(t.simd, t.r, t.lane, t.old_value, 0);
        vdbg_hold_reg[t.simd] = 7'(t.r);
        vdbg_hold_until[t.simd] = MAX_CYCLES;
      end else begin
        model.set_scalar(t.simd, t.index, t.old_value, 0);
        sdbg_hold_index[t.simd] = 8'(t.index);
        sdbg_hold_until[t.simd] = MAX_CYCLES;
      end
      note($sformatf("AXI write %05h cut off by the control reset", t.req.addr));
    end
    axi_release(t);
  endfunction

  // check the AXI4-Lite ready and valid outputs while both resets stop ctl_clk
  // Where both resets are sampled low at edges S to S+3, the control domain takes its reset at
  // the last rising edge of ctl_clk, S+2 or S+3, and ctl_phase is high from cycle C(S+4) on. It
  // stays in reset for two ctl_clk cycles after ctl_clk restarts at edge R+1. The five outputs
  // must therefore be low from cycle C(S+3) to C(R+4), which covers every edge from S+4 to R+5
  // at which a master clocked by clk samples the port.
  task automatic sample_axi_quiet();
    if (!axi_restart_watch || both_low_edge < 0 || cycle < both_low_edge + 3) return;
    if (both_high_edge > both_low_edge && cycle > both_high_edge + 4) return;
    if (!(axi_arready || axi_awready || axi_wready || axi_rvalid || axi_bvalid)) return;
    axi_quiet_faults++;
    axi_quiet_notes++;
    if (axi_quiet_notes > 3) return;
    if (both_high_edge > both_low_edge)
      note($sformatf("AXI4-Lite output high in cycle C(S+%0d), S = %0d, R = %0d: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                     cycle - both_low_edge, both_low_edge, both_high_edge, axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid));
    else
      note($sformatf("AXI4-Lite output high in cycle C(S+%0d), S = %0d, resets still low: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                     cycle - both_low_edge, both_low_edge, axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid));
  endtask

  // first edge with both resets sampled low, S of the power-up reset
  function automatic longint power_up_low_edge();
    return (core_low_edge > ctl_low_edge) ? core_low_edge : ctl_low_edge;
  endfunction

  // check the AXI4-Lite ready and valid outputs in the power-up reset
  // A divider that powers up stopped gives the control registers no ctl_clk edge before R+1, yet
  // the five outputs must be low from cycle C(S+4) to C(R+4) as in every reset of both domains.
  // Faults are judged at the end of the power-up, so that a read of ID offered in C(R) shows its
  // own outcome first.
  task automatic sample_axi_power_up();
    longint low_edge;
    if (!power_up_watch) return;
    low_edge = power_up_low_edge();

    // show the start state that the simulator's reset plusargs set
    if (cycle <= 4) power_up_phases = {power_up_phases[2:0], ctl_phase};
    if (cycle == 1)
      note($sformatf("power-up: in C(1) arready %0d awready %0d wready %0d rvalid %0d bvalid %0d, store valids %b, sclr_rvalid %0d",
                     axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid, st_valid, sclr_rvalid));
    if (cycle == 4) note($sformatf("power-up: ctl_phase %b in C(1) to C(4)", power_up_phases));

    if (cycle < low_edge + 4 || (both_high_edge >= 0 && cycle > both_high_edge + 4)) return;
    checks++;
    if (!(axi_arready || axi_awready || axi_wready || axi_rvalid || axi_bvalid)) return;
    power_up_faults++;
    if (power_up_faults <= 3)
      note($sformatf("power-up: AXI4-Lite output high in cycle C(S+%0d), S = %0d: arready %0d awready %0d wready %0d rvalid %0d bvalid %0d",
                     cycle - low_edge, low_edge, axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid));
  endtask

  // update the bench when a reset input changes
  task automatic core_reset_begin();
    longint x;
    x = core_low_edge;
    note("core reset asserted");
    active_before_reset = iss_active == 4'hF;
    for (int s = 0; s < 4; s++) begin
      foreach (recent_ops[s][i])
        if (recent_ops[s][i].cycle >= x - 24 && writes(recent_ops[s][i].op))
          model.forget(s, recent_ops[s][i].op.dst, recent_ops[s][i].op.mask);
      recent_ops[s].delete();
      deliveries[s].delete();
      for (int i = 0; i < 8; i++) res_plan_valid[s][i] = 0;
      inject_missing[s] = 0;
      inject_spurious[s] = 0;
      outstanding_stores[s].delete();
      second_window[s] = 0;
      gap_left[s] = 0;
      gap_for_wait[s] = 0;
      window_history[s] = '0;
      ret_done_count[s] = 0;
      ret_taken[MEM][s] = 0;
      ret_taken[LDS][s] = 0;
      ret_progress[s] = cycle;
      ret_take_cycle[s].delete();
      for (int r = 0; r < 128; r++) load_reserved[s][r] = 0;
    end
    opd_ignore_until = x + 8;
    foreach (loads[id]) model.forget(loads[id].simd, loads[id].r, loads[id].mask);
    loads.delete();
    for (int link = 0; link < 2; link++) begin
      return_queue[link].delete();
      ret_offering[link] = 0;
      ret_valid[link] = 0;
    end
    foreach (recent_scalar_writes[i])
      if (recent_scalar_writes[i].taken_edge >= x - 4)
        model.set_scalar(recent_scalar_writes[i].simd, recent_scalar_writes[i].index, 32'h0, 0);
    scalar_offering = 0;
    scalar_queue.delete();
    sclr_valid = 0;
    if (axi_rd_state != 0) begin
      axi_rd.reset_hit = 1;
      if (axi_rd.is_vector || axi_rd.is_scalar) axi_rd.uncertain = !axi_rd.req.starved;
      else if (axi_rd.req.addr != 18'h0) axi_rd.rknown = 0;
    end
    if (axi_wr_state != 0) begin
      axi_wr.reset_hit = 1;
      if (axi_wr.is_vector || axi_wr.is_scalar) axi_wr.uncertain = !axi_wr.req.starved;
    end
    model.core_reset();
  endtask

  task automatic core_reset_end();
    note("core reset released");
    if (axi_rd_state != 0 && !(axi_rd.is_vector || axi_rd.is_scalar) && axi_rd.req.addr != 18'h0) axi_rd.rknown = 0;
  endtask

  task automatic ctl_reset_begin();
    note("control reset asserted");
    // A master that watches the restart edge keeps offering a read whose address it has not
    // seen taken, as it would through a reset of the slave alone.
    if (axi_restart_watch && axi_rd_state == 1 && !axi_rd.addr_done) begin
      note("AXI read still offered through the control reset");
    end else begin
      if (axi_rd_state != 0) axi_cut(axi_rd);
      axi_rd_state = 0;
    end
    if (axi_wr_state != 0) axi_cut(axi_wr);
    axi_wr_state = 0;
    axi_r_hold = 0;
    axi_b_hold = 0;
    if (rst_n_next) model.drops_known = 0;
  endtask

  task automatic drive_resets();
    bit both_before;
    bit both_after;
    both_before = !rst_n && !ctl_rst_n;
    both_after = !rst_n_next && !ctl_rst_n_next;
    if (rst_n && !rst_n_next) begin
      core_low_edge = cycle + 1;
      core_high_edge = -1;
      core_reset_begin();
    end
    if (!rst_n && rst_n_next) begin
      core_high_edge = cycle + 1;
      core_reset_end();
    end
    if (ctl_rst_n && !ctl_rst_n_next) begin
      ctl_low_edge = cycle + 1;
      ctl_high_edge = -1;
      ctl_reset_begin();
    end
    if (!ctl_rst_n && ctl_rst_n_next) ctl_high_edge = cycle + 1;
    if (!both_before && both_after) both_low_edge = cycle + 1;
    if (both_before && !both_after) both_high_edge = cycle + 1;
    rst_n = rst_n_next;
    ctl_rst_n = ctl_rst_n_next;
  endtask

  task automatic sample_resets();
    bit core_low;
    bit ctl_low;
    core_low = !rst_n_prev;
    ctl_low = !ctl_rst_n_prev;

    // check that ctl_phase keeps its phase
    checks++;
    if (core_low && ctl_low) begin
      both_low_cycles++;
      if (both_low_cycles >= 5 && !ctl_phase) fail("ctl_phase low while both resets are sampled low");
      phase_tracking = 0;
    end else begin
      if (both_low_cycles >= 4) begin
        // The first rising ctl_clk edge may be launched at edge R or at R+1, so either phase is taken here.
        phase_tracking = 1;
      end else if (phase_tracking && ctl_phase == phase_last) begin
        fail("ctl_phase lost its phase");
      end
      both_low_cycles = 0;
      phase_last = ctl_phase;
    end

    // check that the slave is silent in the control reset
    if (ctl_low && !core_low) ctl_alone_cycles++;
    else ctl_alone_cycles = 0;
    if ((ctl_alone_cycles >= 6 || (both_high_edge >= 0 && (cycle == both_high_edge + 1 || cycle == both_high_edge + 2))) &&
        (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
      fail("AXI4-Lite ready or valid output high while the control domain is in reset");

    // check the core ports in the core reset
    if (cycle >= core_low_edge + 2 && (core_high_edge < 0 || cycle <= core_high_edge + 1)) begin
      if (sclr_ready || ret_ready[MEM] || ret_ready[LDS])
        fail($sformatf("ready high in the core reset (sclr %0d, mem return %0d, LDS return %0d)", sclr_ready, ret_ready[MEM], ret_ready[LDS]));
      if (st_valid[MEM] || st_valid[LDS]) fail("store valid high in the core reset");
    end
    if (cycle == core_low_edge + 2) begin
      for (int link = 0; link < 2; link++) begin
        for (int s = 0; s < 4; s++) begin
          store_expect[link][s].delete();
          store_quarter[link][s] = 0;
        end
        st_hold[link] = 0;
      end
      scalar_reads.delete();
    end
    if (core_low_edge > 1 && cycle == core_low_edge + 4 && active_before_reset && iss_active != 4'hF)
      fail("iss_active fell before cycle X+5");
    if (cycle >= core_low_edge + 5 && (core_high_edge < 0 || cycle <= core_high_edge + 4) && (iss_active != '0 || iss_window != '0))
      fail($sformatf("iss_active %b iss_window %b in the core reset", iss_active, iss_window));
    if (core_high_edge >= 0 && cycle == core_high_edge + 5) begin
      if (iss_active != 4'hF) fail($sformatf("iss_active %b in cycle R+5", iss_active));
    end
    if (core_high_edge >= 0 && cycle == core_high_edge + 2) begin
      if (scalar_offering && !sclr_ready) fail("scalar unit request not accepted at edge R+3");
      for (int link = 0; link < 2; link++)
        if (ret_offering[link] && !ret_ready[link]) fail($sformatf("link %0d return not accepted at edge R+3", link));
    end

    // check one window strobe every four cycles
    for (int s = 0; s < 4; s++) begin
      if (cycle < core_low_edge + 5) continue;
      if (iss_active[s] && !active_last[s]) active_rise[s] = cycle;
      if (!iss_active[s]) begin
        window_seen[s] = -1;
      end else if (iss_window[s]) begin
        if (window_seen[s] >= 0 && cycle - window_seen[s] != 4)
          fail($sformatf("SIMD %0d: window strobes %0d cycles apart", s, cycle - window_seen[s]));
        if (window_seen[s] < 0) first_strobe_offset[s] = int'(cycle - active_rise[s]);
        window_seen[s] = cycle;
      end else if (window_seen[s] < 0 && active_rise[s] >= 0 && cycle - active_rise[s] >= 3) begin
        fail($sformatf("SIMD %0d: no window strobe in the first four cycles after iss_active rose in cycle %0d", s, active_rise[s]));
      end else if (window_seen[s] >= 0 && cycle - window_seen[s] >= 4) begin
        fail($sformatf("SIMD %0d: no window strobe for %0d cycles", s, cycle - window_seen[s]));
      end
    end
    active_last = iss_active;
  endtask

  // make up loads and AXI traffic as the run goes
  function automatic void random_axi_request();
    int s;
    int r;
    int i;
    bit [17:0] wrong [8];
    wrong[0] = 18'h00008;
    wrong[1] = 18'h0000C;
    wrong[2] = 18'h00020;
    wrong[3] = 18'h00800;
    wrong[4] = 18'h02000;
    wrong[5] = 18'h10000;
    wrong[6] = 18'h1FFFC;
    wrong[7] = 18'h00FFC;
    s = draw.urand(4);
    r = axi_vector_lo + draw.urand(axi_vector_count);
    i = axi_scalar_lo + draw.urand(axi_scalar_count);
    case (draw.urand(12))
      0: void'(axi_submit(0, 18'h00000, 0, 0));
      1: void'(axi_submit(0, 18'h00004, 0, 0));
      2: void'(axi_submit(draw.urand(2) == 1, wrong[draw.urand(8)], draw.rand32(), 4'hF));
      3: void'(axi_submit(1, (draw.urand(2) == 1) ? vector_address(s, r, draw.urand(64)) : scalar_address(s, i), draw.rand32(), 4'(draw.urand(15))));
      4, 5, 6: void'(axi_submit(0, vector_address(s, r, draw.urand(64)), 0, 0));
      7, 8: if (!store_source(s, r)) void'(axi_submit(1, vector_address(s, r, draw.urand(64)), draw.rand32(), 4'hF));
      9: void'(axi_submit(0, scalar_address(s, i), 0, 0));
      default: void'(axi_submit(1, scalar_address(s, i), draw.rand32(), 4'hF));
    endcase
  endfunction

  function automatic void random_traffic();
    int s;
    int r;
    int link;
    if (loads_random && rst_n && draw.chance(loads_random_percent)) begin
      s = draw.urand(4);
      r = load_reg_lo + draw.urand(load_reg_count);
      link = draw.urand(2);
      if (load_simds[s] && return_queue[link].size() < 12 && load_allowed(s, r)) request_load(s, r, link, draw.load_mask(load_partial_percent), draw.chance(50));
    end
    if (axi_random && axi_rd_state == 0 && axi_wr_state == 0 && axi_queue.size() == 0 && draw.chance(axi_random_percent))
      random_axi_request();
  endfunction

  // drive a little after the rising edge, sample at the falling edge
  always begin
    @(posedge clk);
    cycle++;
    #(period_ns / 10.0);
    drive_resets();
    for (int s = 0; s < 4; s++) begin
      drive_issue(s);
      drive_results(s);
    end
    for (int link = 0; link < 2; link++) begin
      drive_returns(link);
      drive_store_ready(link);
    end
    drive_scalar();
    drive_axi();

    @(negedge clk);
    sample_resets();
    for (int s = 0; s < 4; s++) sample_operands(s);
    for (int link = 0; link < 2; link++) begin
      sample_returns(link);
      sample_stores(link);
    end
    sample_done_pulses();
    sample_scalar();
    sample_axi();
    sample_axi_quiet();
    sample_axi_power_up();
    random_traffic();
    rst_n_prev = rst_n;
    ctl_rst_n_prev = ctl_rst_n;
    ctl_edge_next = ctl_phase;
    if (cycle > MAX_CYCLES) fail("watchdog: run too long");
    -> sampled;
  end

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(sampled);
  endtask

  function automatic string busy_reason();
    for (int s = 0; s < 4; s++) begin
      if (issue_queue[s].size() > 0) return $sformatf("issue queue of SIMD %0d", s);
      if (deliveries[s].size() > 0) return $sformatf("operand quarters of SIMD %0d", s);
      if (outstanding_stores[s].size() > 0) return $sformatf("iss_st_done of SIMD %0d", s);
      for (int link = 0; link < 2; link++)
        if (store_expect[link][s].size() > 0) return $sformatf("store quarters of SIMD %0d on link %0d", s, link);
    end
    for (int link = 0; link < 2; link++)
      if (return_queue[link].size() > 0) return $sformatf("load returns on link %0d", link);
    if (loads.size() > 0) return "iss_ret_done of load returns";
    if (scalar_queue.size() > 0 || scalar_offering) return "scalar unit requests";
    if (scalar_reads.size() > 0) return "scalar unit read data";
    if (axi_queue.size() > 0 || axi_rd_state != 0 || axi_wr_state != 0) return "AXI4-Lite accesses";
    return "";
  endfunction

  function automatic void traffic_off();
    random_issue = '0;
    scalar_random = 0;
    loads_random = 0;
    axi_random = 0;
    break_rule2_percent = 0;
    off_window_percent = 0;
  endfunction

  task automatic drain(string what, int limit = 20000);
    int waited;
    traffic_off();
    waited = 0;
    while (busy_reason() != "") begin
      @(sampled);
      waited++;
      if (waited > limit) fail($sformatf("%s: still waiting for %s", what, busy_reason()));
    end
    wait_cycles(16);
  endtask

  task automatic wait_issue_idle();
    int waited;
    waited = 0;
    for (int s = 0; s < 4; s++)
      while (issue_queue[s].size() > 0) begin
        @(sampled);
        waited++;
        if (waited > 20000) fail($sformatf("issue queue of SIMD %0d stuck", s));
      end
  endtask

  task automatic wait_loads();
    int waited;
    waited = 0;
    while (loads.size() > 0 || return_queue[MEM].size() > 0 || return_queue[LDS].size() > 0) begin
      @(sampled);
      waited++;
      if (waited > 20000) fail("load returns stuck");
    end
  endtask

  task automatic wait_until_active();
    int waited;
    waited = 0;
    while (iss_active != 4'hF || !core_settled()) begin
      @(sampled);
      waited++;
      if (waited > 400) fail("iss_active did not rise after the reset");
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(sampled);
  endtask

  // return in the cycle before a window strobe of SIMD s
  task automatic wait_strobe_ahead(int s);
    int waited;
    waited = 0;
    while (!(iss_active[s] && window_seen[s] >= 0 && cycle - window_seen[s] == 3)) begin
      @(sampled);
      waited++;
      if (waited > 400) fail($sformatf("SIMD %0d: no window strobe to align to", s));
    end
  endtask

  // AXI4-Lite accesses, checked against the model when they complete
  task automatic axi_wait(int id, output bit [1:0] resp, output bit [31:0] data);
    int waited;
    waited = 0;
    while (!axi_resp_of.exists(id)) begin
      @(sampled);
      waited++;
      if (waited > 4000) fail($sformatf("AXI access %0d got no response", id));
    end
    resp = axi_resp_of[id];
    data = axi_data_of[id];
    axi_resp_of.delete(id);
    axi_data_of.delete(id);
  endtask

  task automatic axi_read(bit [17:0] addr, output bit [31:0] data, input bit starved = 0);
    int id;
    bit [1:0] resp;
    id = axi_submit(0, addr, 0, 0, starved);
    axi_wait(id, resp, data);
  endtask

  task automatic axi_write(bit [17:0] addr, bit [31:0] wdata, bit [3:0] strb = 4'hF, bit starved = 0);
    int id;
    bit [1:0] resp;
    bit [31:0] data;
    id = axi_submit(1, addr, wdata, strb, starved);
    axi_wait(id, resp, data);
  endtask

  task automatic check_drops();
    bit [31:0] value;
    wait_cycles(64);
    for (int s = 0; s < 4; s++) begin
      axi_read(drops_address(s), value);
      if (model.drops_known) note($sformatf("DROPS of SIMD %0d: %0d dropped, %0d result errors", s, value[15:0], value[31:16]));
      else note($sformatf("DROPS of SIMD %0d: %08h, not checked after a control reset alone", s, value));
    end
  endtask

  // register set-up
  task automatic init_scalars(int lo, int count);
    scalar_request_t request;
    int waited;
    for (int s = 0; s < 4; s++)
      for (int i = lo; i < lo + count; i++) begin
        request.simd = 2'(s);
        request.index = 8'(i);
        request.write = 1;
        request.wdata = draw.rand32();
        scalar_queue.push_back(request);
      end
    waited = 0;
    while (scalar_queue.size() > 0 || scalar_offering) begin
      @(sampled);
      waited++;
      if (waited > 10000) fail("scalar unit writes stuck");
    end
    wait_cycles(4);
    note($sformatf("scalar registers s%0d to s%0d written on every SIMD", lo, lo + count - 1));
  endtask

  task automatic init_vectors_by_returns(int lo, int count);
    int link;
    int waited;
    for (int r = lo; r < lo + count; r++)
      for (int s = 0; s < 4; s++) begin
        link = (r + s) % 2;
        waited = 0;
        while (!load_allowed(s, r) || return_queue[link].size() > 24) begin
          @(sampled);
          waited++;
          if (waited > 10000) fail("initial load returns stuck");
        end
        request_load(s, r, link, '1, draw.chance(50));
      end
    wait_loads();
    note($sformatf("vector registers v%0d to v%0d loaded on every SIMD", lo, lo + count - 1));
  endtask

  function automatic void init_vectors_by_operations(int s, int lo, int count);
    for (int r = lo; r < lo + count; r++)
      if (r == lo) queue_op(s, draw.alu_op(1, 3'b001, r % 16, 0, 0, 0, r, '1));
      else queue_op(s, draw.alu_op(2, 3'b001, r % 16, 0, r - 1, 0, r, '1));
  endfunction

  function automatic mix_t make_mix(int reg_lo, int reg_count);
    mix_t m;
    m.reg_lo = reg_lo;
    m.reg_count = reg_count;
    m.sgpr_lo = 0;
    m.sgpr_count = 16;
    m.percent_issue = 80;
    m.percent_store = 0;
    m.percent_scalar = 10;
    m.percent_partial = 20;
    m.percent_dependent = 50;
    m.percent_nowrite = 0;
    m.percent_three = 50;
    m.store_link = -1;
    return m;
  endfunction

  function automatic void traffic_on(int reg_count);
    for (int s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, reg_count);
      mix[s].percent_store = 15;
      mix[s].percent_scalar = 15;
    end
    random_issue = 4'hF;
    loads_random = 1;
    loads_random_percent = 6;
    load_reg_lo = 0;
    load_reg_count = reg_count;
    scalar_random = 1;
    scalar_random_percent = 30;
    scalar_pool_lo = 0;
    scalar_pool_count = 16;
    scalar_simds = 4'hF;
    for (int link = 0; link < 2; link++) begin
      st_ready_mode[link] = 1;
      st_ready_percent[link] = 70;
    end
  endfunction

  task automatic store_sweep(int lo, int count);
    for (int s = 0; s < 4; s++)
      for (int r = lo; r < lo + count; r++) queue_op(s, draw.store_op(r, draw.chance(50) ? '1 : draw.random_mask(), (r + s) % 2));
    drain("store sweep");
    note($sformatf("v%0d to v%0d of every SIMD stored and compared", lo, lo + count - 1));
  endtask

  task automatic resolve_cutoffs();
    cutoff_t cut;
    axi_active_t t;
    bit [31:0] value;
    while (cutoffs.size() > 0) begin
      cut = cutoffs.pop_front();
      t.req.addr = cut.addr;
      axi_decode(t);
      axi_read(cut.addr, value);
      checks++;
      if (value != cut.new_value && cut.old_known && value != cut.old_value)
        fail($sformatf("AXI write %05h cut by the control reset: lane holds %08h, neither old %08h nor new %08h",
                       cut.addr, value, cut.old_value, cut.new_value));
      if (value == cut.new_value) note($sformatf("write %05h cut by the control reset was carried out", cut.addr));
      else note($sformatf("write %05h cut by the control reset was not carried out", cut.addr));
      if (t.is_vector) begin
        model.set_lane(t.simd, t.r, t.lane, value, 1);
        vdbg_hold_until[t.simd] = 0;
      end else begin
        model.set_scalar(t.simd, t.index, value, 1);
        sdbg_hold_until[t.simd] = 0;
      end
    end
  endtask

  function automatic void report_counts(string phase);
    note($sformatf("%s: %0d operations, %0d two-window, %0d partial, %0d with a scalar, %0d stores, %0d drops made",
                   phase, operations[0] + operations[1] + operations[2] + operations[3], two_window_ops, partial_ops,
                   scalar_ops, stores_issued[0] + stores_issued[1] + stores_issued[2] + stores_issued[3], drops_made));
    note($sformatf("%s: %0d operand quarters, %0d load quarters, %0d store quarters, %0d scalar requests, %0d AXI accesses",
                   phase, quarters_checked, quarters_returned, store_quarters, scalar_requests, axi_accesses));
    note($sformatf("%s: %0d checks, %0d lanes compared", phase, checks, lanes_compared));
  endfunction

  // test=workload
  task automatic test_workload();
    int previous;
    int destination;
    int sources [3];
    real interval;
    real worst;
    init_scalars(0, 16);
    note("phase: v0 to v31 written by operations");
    for (int s = 0; s < 4; s++) init_vectors_by_operations(s, 0, 32);
    drain("initial operations");
    note("phase: workload, 700 three-source operations on each SIMD, half dependent");
    for (int s = 0; s < 4; s++) begin
      previous = draw.urand(32);
      for (int i = 0; i < 700; i++) begin
        for (int k = 0; k < 3; k++) sources[k] = draw.urand(32);
        if (i % 2 == 1) sources[draw.urand(3)] = previous;
        destination = draw.urand(32);
        queue_op(s, draw.alu_op(3, 3'b000, 0, sources[0], sources[1], sources[2], destination, '1), ENTRY_OP, 1);
        previous = destination;
      end
    end
    drain("workload");
    worst = 0.0;
    for (int s = 0; s < 4; s++) begin
      interval = real'(measure_last[s] - measure_first[s]) / real'(measure_count[s] - 1);
      note($sformatf("SIMD %0d: %0d operations, first operands in cycle %0d, last in cycle %0d, %0.3f cycles each",
                     s, measure_count[s], measure_first[s], measure_last[s], interval));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE op_interval_cycles %0.3f", worst);
    check_drops();
  endtask

  // test=partial
  task automatic test_partial();
    bit [63:0] mask;
    int r;
    init_scalars(0, 16);
    init_vectors_by_returns(0, 24);
    note("phase: directed partial writes");
    for (int s = 0; s < 4; s++) begin
      r = 8 + s;

      // write under each source count and read back
      for (int n = 0; n < 4; n++) begin
        queue_op(s, draw.alu_op(n, 3'b000, 0, draw.urand(8), draw.urand(8), draw.urand(8), r, draw.partial_mask()));
        queue_empty(s, n % 3);
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(8), r, 16 + s, '1));
      end

      // write with three vector sources
      repeat (4) begin
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(8), r, draw.urand(8), r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(8), draw.urand(8), 20, '1));
      end

      // write complementary masks to one register
      repeat (3) begin
        mask = draw.partial_mask();
        queue_op(s, draw.alu_op(1 + draw.urand(3), 3'b000, 0, draw.urand(8), draw.urand(8), draw.urand(8), r, mask));
        queue_op(s, draw.alu_op(1 + draw.urand(3), 3'b000, 0, r, draw.urand(8), draw.urand(8), r, ~mask));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 21, '1));
      end
      mask = draw.partial_mask();
      queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(8), draw.urand(8), draw.urand(8), r, mask));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(8), r, r, ~mask));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 22, '1));

      // try a scalar source, an empty mask, no write and one quarter
      queue_op(s, draw.alu_op(3, 3'b010, draw.urand(16), r, 0, r, r, draw.partial_mask()));
      queue_op(s, draw.alu_op(2, 3'b000, 0, r, r, 0, r, 64'h0));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, r, draw.partial_mask(), 0));
      queue_op(s, draw.alu_op(1, 3'b000, 0, r, 0, 0, r, 64'h0000_FFFF_0000_0000));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 23, '1));

      // break rule 2, so the second operation is dropped and v23 stays
      queue_op(s, draw.alu_op(3, 3'b000, 0, 1, 2, 3, r, draw.partial_mask()));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 23, '1), ENTRY_BREAK_RULE2);
      queue_op(s, draw.alu_op(3, 3'b000, 0, 23, r, 23, 19, '1));
    end
    wait_issue_idle();
    report_counts("directed partial writes");

    note("phase: random partial writes");
    for (int s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, 24);
      mix[s].percent_issue = 90;
      mix[s].percent_partial = 70;
      mix[s].percent_three = 60;
      mix[s].percent_nowrite = 10;
      mix[s].percent_scalar = 15;
    end
    random_issue = 4'hF;
    wait_cycles(1200);
    drain("partial writes");
    check_drops();
  endtask

  // test=hazards
  task automatic test_hazards();
    int r;
    int sources [3];
    operation_t op;
    init_scalars(0, 16);
    init_vectors_by_returns(0, 16);
    note("phase: dependent reads after zero to three empty windows");
    for (int s = 0; s < 4; s++)
      for (int gap = 0; gap < 4; gap++)
        for (int k = 0; k < 3; k++) begin
          r = draw.urand(8);
          if (k == 1) queue_op(s, draw.alu_op(2, 3'b000, 0, draw.urand(16), draw.urand(16), 0, r, draw.partial_mask()));
          else queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), draw.urand(16), r, '1));
          queue_empty(s, gap);
          for (int j = 0; j < 3; j++) sources[j] = draw.urand(16);
          sources[k] = r;
          queue_op(s, draw.alu_op(3, 3'b000, 0, sources[0], sources[1], sources[2], 8 + draw.urand(8), '1));
        end
    wait_issue_idle();
    report_counts("distances");

    note("phase: reads after two-window operations");
    for (int s = 0; s < 4; s++)
      repeat (3) begin
        r = draw.urand(8);
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), r, r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), r, draw.urand(16), 8 + draw.urand(8), '1));
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), draw.urand(16), r, draw.partial_mask()));
        queue_empty(s, 1);
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(16), draw.urand(16), 8 + draw.urand(8), '1));
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), draw.urand(16), r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(16), draw.urand(16), r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 8 + draw.urand(8), '1));
      end
    wait_issue_idle();

    note("phase: writes after writes");
    for (int s = 0; s < 4; s++)
      repeat (3) begin
        r = draw.urand(8);
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), draw.urand(16), r, '1));
        queue_op(s, draw.alu_op(2, 3'b000, 0, r, draw.urand(16), 0, r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 8 + draw.urand(8), '1));
        queue_op(s, draw.alu_op(1, 3'b000, 0, draw.urand(16), 0, 0, r, draw.partial_mask()));
        queue_op(s, draw.alu_op(2, 3'b000, 0, draw.urand(16), r, 0, r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), r, draw.urand(16), 8 + draw.urand(8), '1));
        queue_op(s, draw.alu_op(2, 3'b000, 0, draw.urand(16), draw.urand(16), 0, r, draw.partial_mask()));
        queue_empty(s, 1);
        queue_op(s, draw.alu_op(1, 3'b000, 0, r, 0, 0, r, draw.partial_mask()));
        queue_op(s, draw.alu_op(3, 3'b000, 0, r, draw.urand(16), r, 8 + draw.urand(8), '1));
      end
    wait_issue_idle();

    note("phase: dependency chains");
    for (int s = 0; s < 4; s++) begin
      r = 0;
      for (int i = 0; i < 16; i++) begin
        op = draw.alu_op(3, (i % 4 == 3) ? 3'b010 : 3'b000, draw.urand(16), r, r, r, (i + 1) % 3, (i % 3 == 2) ? draw.partial_mask() : '1);
        if (i % 5 == 4) op.nsrc = 2;
        queue_op(s, op);
        r = (i + 1) % 3;
      end
    end
    drain("directed hazards");
    report_counts("directed hazards");

    note("phase: result errors and cadence drops");
    inject_spurious[2] = 3;
    inject_missing[1] = 2;
    queue_op(1, draw.alu_op(3, 3'b000, 0, 1, 2, 3, 4, '1));
    queue_op(1, draw.alu_op(3, 3'b000, 0, 4, 4, 4, 5, '1));
    queue_op(0, draw.alu_op(3, 3'b000, 0, 1, 2, 3, 6, '1));
    queue_op(0, draw.alu_op(3, 3'b000, 0, 6, 6, 6, 6, '1), ENTRY_OFF_WINDOW);
    queue_op(0, draw.alu_op(3, 3'b000, 0, 6, 1, 6, 7, '1));
    queue_op(3, draw.alu_op(2, 3'b000, 0, 1, 2, 0, 6, '1), ENTRY_OFF_WINDOW);
    queue_op(3, draw.alu_op(3, 3'b000, 0, 6, 6, 6, 7, '1));
    drain("result errors");
    if (inject_spurious[2] != 0 || inject_missing[1] != 0) fail("result error injections not made");
    check_drops();

    note("phase: random dependent operations on six registers");
    for (int s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, 6);
      mix[s].percent_issue = 75;
      mix[s].percent_dependent = 70;
      mix[s].percent_partial = 30;
      mix[s].percent_store = 5;
    end
    random_issue = 4'hF;
    wait_cycles(1500);
    drain("random dependent operations");
    check_drops();

    note("phase: writes to one half of the bank macros, then reads of the other half");
    random_issue = '0;
    init_vectors_by_returns(64, 8);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), 64 + draw.urand(8), k,
                                (k % 3 == 2) ? draw.partial_mask() : '1));
    store_sweep(64, 8);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(8), 64 + draw.urand(8), draw.urand(8), 64 + k,
                                (k % 3 == 2) ? draw.partial_mask() : '1));
    store_sweep(0, 8);
    check_drops();
  endtask

  // test=links
  task automatic test_links();
    int s;
    int r;
    int link;
    int waited;
    init_scalars(0, 16);
    init_vectors_by_returns(0, 32);

    note("phase: load returns with full and partial masks while operations run");
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(16, 16);
      mix[t].percent_issue = 60;
      mix[t].percent_three = 70;
    end
    random_issue = 4'hF;
    return_idle_percent[MEM] = 30;
    return_idle_percent[LDS] = 10;
    load_partial_percent = 60;
    for (int i = 0; i < 64; i++) begin
      s = i % 4;
      r = draw.urand(16);
      link = draw.urand(2);
      waited = 0;
      while (!load_allowed(s, r)) begin
        @(sampled);
        waited++;
        if (waited > 5000) fail("load register never free");
      end
      request_load(s, r, link, draw.load_mask(load_partial_percent), draw.chance(50));
      wait_cycles(draw.urand(4));
    end
    wait_loads();
    drain("returns");
    note("phase: operations read the loaded registers");
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 16; q++) queue_op(t, draw.alu_op(3, 3'b000, 0, q, 16 + draw.urand(16), q, 16 + draw.urand(16), '1));
    drain("reads of loaded registers");
    report_counts("returns");

    note("phase: returns right behind operations on their registers");
    random_issue = '0;
    load_gap = 0;
    return_idle_percent[MEM] = 0;
    return_idle_percent[LDS] = 0;
    for (int i = 0; i < 32; i++) begin
      s = i % 4;
      r = draw.urand(16);
      if (i % 3 == 0) queue_op(s, draw.alu_op(3, 3'b000, 0, r, 16 + draw.urand(16), r, 16 + draw.urand(16), '1));
      else queue_op(s, draw.alu_op(1 + draw.urand(3), 3'b000, 0, 16 + draw.urand(16), r, 16 + draw.urand(16), r,
                                   (i % 2 == 0) ? draw.partial_mask() : '1));
      wait_issue_idle();
      request_load(s, r, draw.urand(2), draw.load_mask(50), draw.chance(50));
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, 16 + draw.urand(16), 16 + draw.urand(16), '1));
    end
    drain("returns behind operations");
    load_gap = 32;
    report_counts("quick returns");

    note("phase: stores with random and toggling ready, loads and operations");
    st_ready_mode[MEM] = 1;
    st_ready_percent[MEM] = 50;
    st_ready_mode[LDS] = 2;
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(0, 32);
      mix[t].percent_issue = 85;
      mix[t].percent_store = 30;
    end
    random_issue = 4'hF;
    loads_random = 1;
    loads_random_percent = 8;
    load_reg_lo = 0;
    load_reg_count = 32;
    wait_cycles(700);
    drain("stores with random ready");

    note("phase: stores with delayed ready");
    st_ready_mode[MEM] = 4;
    st_ready_delay[MEM] = 3;
    st_ready_mode[LDS] = 4;
    st_ready_delay[LDS] = 1;
    random_issue = 4'hF;
    loads_random = 1;
    wait_cycles(400);
    drain("stores with delayed ready");

    note("phase: four SIMDs storing to the memory link");
    for (int t = 0; t < 4; t++) begin
      mix[t].store_link = MEM;
      mix[t].percent_store = 60;
    end
    st_ready_mode[MEM] = 1;
    st_ready_percent[MEM] = 70;
    random_issue = 4'hF;
    wait_cycles(500);
    drain("stores to one link");
    report_counts("stores");

    note("phase: returns and stores starved of slots by full-rate three-source operations");
    waited = 0;
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(16, 16);
      mix[t].percent_issue = 100;
      mix[t].percent_three = 100;
      mix[t].percent_partial = 0;
      mix[t].percent_scalar = 0;
      waited -= int'(slot_wait_cycles[t]);
    end
    random_issue = 4'hF;
    wait_cycles(40);
    for (int t = 0; t < 4; t++) begin
      request_load(t, 2 + t, t % 2, draw.load_mask(100), 1);
      queue_op(t, draw.store_op(8 + t, '1, (t + 1) % 2));
    end
    wait_loads();
    while (outstanding_stores[0].size() + outstanding_stores[1].size() + outstanding_stores[2].size() + outstanding_stores[3].size() > 0)
      @(sampled);
    for (int t = 0; t < 4; t++) waited += int'(slot_wait_cycles[t]);
    note($sformatf("iss_slot_wait high for %0d SIMD cycles, %0d windows left empty for it so far", waited, slot_wait_gaps));
    if (waited == 0) fail("iss_slot_wait never rose while returns and stores were starved of slots");
    drain("starved returns and stores");

    note("phase: returns starved while the issuer ignores iss_slot_wait");
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(16, 16);
      mix[t].percent_issue = 100;
      mix[t].percent_three = 100;
      mix[t].percent_partial = 0;
      mix[t].percent_scalar = 0;
    end
    random_issue = 4'hF;
    slot_wait_watch = 4'hF;
    wait_cycles(40);

    // Starve SIMD 0 and 3 first, then 1 and 2, because a held quarter blocks its link.
    for (int round = 0; round < 2; round++) begin
      ignore_slot_wait = 4'hF;
      for (int t = 0; t < 4; t++) begin
        slot_wait_cycles[t] = 0;
        if ((t == 0 || t == 3) == (round == 0)) request_load(t, 2 + t, t % 2, '1, 0);
      end
      wait_cycles(160);
      for (int t = 0; t < 4; t++) begin
        if ((t == 0 || t == 3) != (round == 0)) continue;
        note($sformatf("SIMD %0d: iss_slot_wait high for %0d of 160 cycles of a starved return", t, slot_wait_cycles[t]));
        if (slot_wait_cycles[t] < 64)
          fail($sformatf("SIMD %0d: iss_slot_wait high for only %0d cycles of a starved return", t, slot_wait_cycles[t]));
        // The return fills the holding register only after its request, and four windows
        // take at least 13 cycles.
        if (slot_wait_cycles[t] > 160 - 13)
          fail($sformatf("SIMD %0d: iss_slot_wait rose before its return had waited four windows", t));
      end
      ignore_slot_wait = '0;
      wait_loads();
    end
    slot_wait_watch = '0;
    drain("returns starved against rule 6");

    note("phase: memory store link stalled for 400 cycles");
    st_ready_mode[MEM] = 3;
    st_ready_mode[LDS] = 0;
    for (int q = 0; q < 4; q++) queue_op(0, draw.store_op(q, '1, MEM));
    queue_empty(0, 12);
    queue_op(0, draw.store_op(4, '1, MEM), ENTRY_EXTRA_STORE);
    for (int i = 0; i < 6; i++) queue_op(0, draw.alu_op(3, 3'b000, 0, 16 + i, 17 + i, 18 + i, 24 + i, '1));
    for (int t = 1; t < 4; t++)
      for (int i = 0; i < 8; i++) begin
        queue_op(t, draw.store_op(8 + i, draw.random_mask(), LDS));
        queue_op(t, draw.alu_op(3, 3'b000, 0, 16 + i, 20, 21, 24 + i, '1));
      end
    request_load(0, 40, MEM, '1, 1);
    request_load(1, 41, LDS, '1, 1);
    request_load(0, 42, LDS, draw.load_mask(load_partial_percent), 0);
    request_load(1, 43, MEM, draw.load_mask(load_partial_percent), 0);
    wait_cycles(400);
    for (int t = 1; t < 4; t++)
      if (store_expect[LDS][t].size() != 0 || outstanding_stores[t].size() != 0)
        fail($sformatf("SIMD %0d: LDS stores held back by the stalled memory link", t));
    note($sformatf("SIMD 0 holds %0d stores for the stalled link", outstanding_stores[0].size()));
    st_ready_mode[MEM] = 0;
    drain("stalled link");
    report_counts("stall");
    check_drops();
  endtask

  // test=debug
  task automatic test_debug();
    bit [31:0] value;
    bit [1:0] resp;
    int id;
    int other;
    int s;
    int r;
    int l;
    bit [17:0] wrong [8];
    bit [3:0] strobes [5];
    wrong[0] = 18'h00008;
    wrong[1] = 18'h0000C;
    wrong[2] = 18'h00020;
    wrong[3] = 18'h00800;
    wrong[4] = 18'h02000;
    wrong[5] = 18'h10000;
    wrong[6] = 18'h1FFFC;
    wrong[7] = 18'h00FFC;
    strobes[0] = 4'h7;
    strobes[1] = 4'h1;
    strobes[2] = 4'h0;
    strobes[3] = 4'hE;
    strobes[4] = 4'h8;
    init_scalars(0, 16);
    init_vectors_by_returns(0, 16);

    note("phase: identification, status and drop registers");
    axi_read(18'h00000, value);
    axi_read(18'h00004, value);
    for (int t = 0; t < 4; t++) axi_read(drops_address(t), value);
    axi_write(18'h00000, draw.rand32());
    axi_write(18'h00004, draw.rand32());
    for (int t = 0; t < 4; t++) axi_write(drops_address(t), draw.rand32());
    axi_read(18'h00000, value);
    for (int t = 0; t < 4; t++) axi_read(drops_address(t), value);

    note("phase: addresses outside the map");
    for (int i = 0; i < 8; i++) begin
      axi_read(wrong[i], value);
      axi_write(wrong[i], draw.rand32());
    end

    note("phase: scalar registers");
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 3; i++) begin
        l = draw.urand(16);
        axi_write(scalar_address(t, l), draw.rand32());
        axi_read(scalar_address(t, l), value);
        axi_write(scalar_address(t, l), draw.rand32(), strobes[draw.urand(5)]);
        axi_read(scalar_address(t, l), value);
        scalar_queue.push_back('{simd: 2'(t), index: 8'(l), write: 0, wdata: 0});
      end
    axi_write(scalar_address(3, 255), draw.rand32());
    axi_read(scalar_address(3, 255), value);

    note("phase: vector registers while operations run");
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(0, 16);
      mix[t].percent_store = 10;
    end
    random_issue = 4'hF;
    axi_ready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      s = draw.urand(4);
      r = draw.urand(16);
      l = draw.urand(64);
      if (draw.chance(50)) axi_write(vector_address(s, r, l), draw.rand32());
      else axi_read(vector_address(s, r, l), value);
    end
    for (int i = 0; i < 6; i++) axi_write(vector_address(i % 4, draw.urand(16), draw.urand(64)), draw.rand32(), strobes[draw.urand(5)]);
    axi_read(vector_address(3, 127, 63), value);
    axi_write(vector_address(3, 127, 63), draw.rand32());
    axi_read(vector_address(3, 127, 63), value);
    report_counts("vector debug");
    note($sformatf("%0d gaps of three windows left for iss_dbg_wait", gaps_for_debug));
    if (gaps_for_debug == 0) fail("iss_dbg_wait never asked for empty windows");

    note("phase: debug accesses ordered against operations");
    for (s = 0; s < 4; s++) begin
      r = draw.urand(16);
      l = draw.urand(64);
      queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(16), draw.urand(16), draw.urand(16), r, '1));
      wait_issue_idle();
      id = axi_submit(1, vector_address(s, r, l), draw.rand32(), 4'hF);
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, (r + 1) % 16, '1));
      axi_wait(id, resp, value);
      wait_issue_idle();
      queue_op(s, draw.alu_op(2, 3'b000, 0, draw.urand(16), draw.urand(16), 0, r, draw.partial_mask()));
      wait_issue_idle();
      axi_read(vector_address(s, r, draw.urand(64)), value);
    end
    axi_ready_percent = 100;
    drain("ordered debug accesses");
    report_counts("ordering");

    note("phase: a read and a write waiting together");
    for (s = 0; s < 4; s++) begin
      r = draw.urand(16);
      l = draw.urand(64);
      id = axi_submit(0, vector_address(s, r, l), 0, 0, 0, 1);
      other = axi_submit(1, vector_address(s, r, l), draw.rand32(), 4'hF);
      axi_wait(id, resp, value);
      axi_wait(other, resp, value);
      id = axi_submit(0, scalar_address(s, 7), 0, 0, 0, 1);
      other = axi_submit(1, scalar_address(s, 7), draw.rand32(), 4'hF);
      axi_wait(id, resp, value);
      axi_wait(other, resp, value);
    end

    note($sformatf("phase: time-outs while each SIMD issues at full rate and ignores iss_dbg_wait (fastest access %0d cycles)",
                   vector_latency_min));
    for (s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, 16);
      mix[s].percent_issue = 100;
      mix[s].percent_partial = 0;
      ignore_dbg_wait[s] = 1;
      random_issue = 4'b0001 << s;
      wait_cycles(20);
      l = int'(dbg_wait_cycles[s]);
      axi_read(vector_address(s, 5, 7), value, 1);
      note($sformatf("SIMD %0d: iss_dbg_wait high for %0d cycles before the time-out", s, dbg_wait_cycles[s] - l));
      // allow only the part of the first window that passed before the request
      if (dbg_wait_cycles[s] - l < 509)
        fail($sformatf("iss%0d_dbg_wait high for only %0d cycles of a timed-out access", s, dbg_wait_cycles[s] - l));
      if (s == 2) axi_write(vector_address(s, 6, 9), draw.rand32(), 4'hF, 1);
      drain("time-outs");
      ignore_dbg_wait[s] = 0;
    end
    axi_read(vector_address(2, 6, 9), value);

    note("phase: debug accesses that wait 300 cycles and then get their windows");
    for (s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, 16);
      mix[s].percent_issue = 100;
      mix[s].percent_partial = 0;
      random_issue = 4'b0001 << s;
      r = 16 + s;
      l = draw.urand(64);
      for (int pass = 0; pass < 2; pass++) begin
        ignore_dbg_wait[s] = 1;
        wait_cycles(20);
        other = int'(dbg_wait_cycles[s]);
        id = axi_submit(pass == 0, vector_address(s, r, l), draw.rand32(), 4'hF);
        wait_cycles(300);
        ignore_dbg_wait[s] = 0;
        axi_wait(id, resp, value);
        note($sformatf("SIMD %0d: iss_dbg_wait high for %0d cycles, response %0d", s, dbg_wait_cycles[s] - other, resp));
        if (resp != OKAY) fail($sformatf("SIMD %0d: debug access that waited 300 cycles ended with response %0d", s, resp));
        if (dbg_wait_cycles[s] - other < 280) fail($sformatf("SIMD %0d: debug access did not wait for its windows", s));
      end
      random_issue = '0;
      drain("long debug waits");
    end

    note("phase: debug accesses while the core domain is in reset");
    rst_n_next = 0;
    wait_cycles(2);
    axi_read(18'h00000, value);
    axi_read(18'h00004, value);
    axi_read(drops_address(1), value);
    axi_read(vector_address(0, 1, 2), value);
    axi_write(vector_address(2, 3, 4), draw.rand32());
    axi_read(scalar_address(1, 5), value);
    axi_write(scalar_address(3, 7), draw.rand32());
    rst_n_next = 1;
    wait_until_active();
    axi_read(vector_address(0, 1, 2), value);
    axi_read(vector_address(2, 3, 4), value);
    axi_read(scalar_address(3, 7), value);
    axi_read(18'h00004, value);
    check_drops();
  endtask

  // test=resets
  task automatic test_resets();
    bit [31:0] value;
    bit [1:0] resp;
    int id;
    longint x;
    scalar_request_t request;
    init_scalars(0, 24);
    init_vectors_by_returns(0, 24);

    note("phase: core reset in mid-traffic");
    traffic_on(24);
    axi_random = 1;
    axi_random_percent = 20;
    axi_vector_lo = 0;
    axi_vector_count = 24;
    axi_scalar_lo = 16;
    axi_scalar_count = 8;
    wait_cycles(300);
    axi_random = 0;
    while (axi_queue.size() > 0 || axi_rd_state != 0 || axi_wr_state != 0) @(sampled);
    ignore_dbg_wait[2] = 1;
    mix[2].percent_issue = 100;
    mix[2].percent_partial = 0;
    mix[2].percent_store = 0;
    id = axi_submit(0, vector_address(2, 3, 4), 0, 0, 1);
    wait_cycles(80);
    report_counts("before the core reset");
    loads_random = 0;
    rst_n_next = 0;
    junk_when_inactive = 4'hF;
    wait_cycles(1);
    x = core_low_edge;
    wait_until_cycle(x + 3);
    returns_in_reset = 1;
    scalars_in_reset = 1;
    request_load(1, 30, MEM, '1, 0);
    request_load(2, 31, LDS, draw.load_mask(load_partial_percent), 1);
    scalar_queue.push_back('{simd: 2'd0, index: 8'd20, write: 1, wdata: draw.rand32()});
    scalar_queue.push_back('{simd: 2'd0, index: 8'd20, write: 0, wdata: 0});
    axi_wait(id, resp, value);
    axi_read(18'h00000, value);
    axi_read(18'h00004, value);
    for (int s = 0; s < 4; s++) axi_read(drops_address(s), value);
    axi_read(vector_address(0, 2, 3), value);
    axi_write(scalar_address(1, 17), draw.rand32());
    wait_until_cycle(x + 60);
    for (int s = 0; s < 4; s++) queue_op(s, draw.alu_op(3, 3'b000, 0, 1, 2, 3, 4 + s, '1));
    ignore_dbg_wait[2] = 0;
    mix[2] = mix[1];
    rst_n_next = 1;
    wait_until_active();
    junk_when_inactive = '0;
    wait_cycles(8);
    if (first_window_issued != 4'hF) fail($sformatf("operations not issued in the first window after the reset (%b)", first_window_issued));
    returns_in_reset = 0;
    scalars_in_reset = 0;
    axi_random = 1;
    loads_random = 1;
    wait_cycles(300);
    drain("core reset");
    report_counts("after the core reset");
    check_drops();

    note("phase: control reset in mid-traffic");
    traffic_on(24);
    wait_cycles(200);
    axi_ready_percent = 0;
    id = axi_submit(0, 18'h00004, 0, 0);
    while (axi_rd_state != 2) @(sampled);
    wait_cycles(6);
    ctl_rst_n_next = 0;
    axi_ready_percent = 100;
    wait_cycles(12);
    ctl_rst_n_next = 1;
    wait_cycles(20);
    id = axi_submit(1, vector_address(1, 5, 6), draw.rand32(), 4'hF);
    while (axi_wr_state == 0) @(sampled);
    wait_cycles(3);
    ctl_rst_n_next = 0;
    wait_cycles(10);
    axi_in_reset = 1;
    id = axi_submit(0, 18'h00000, 0, 0);
    wait_cycles(8);
    ctl_rst_n_next = 1;
    axi_wait(id, resp, value);
    axi_in_reset = 0;
    axi_write(scalar_address(2, 18), draw.rand32());
    axi_read(scalar_address(2, 18), value);
    wait_cycles(100);
    resolve_cutoffs();
    wait_cycles(200);
    drain("control reset");
    report_counts("after the control reset");

    note("phase: both resets together");
    traffic_on(24);
    wait_cycles(200);
    loads_random = 0;
    while (axi_queue.size() > 0 || axi_rd_state != 0 || axi_wr_state != 0) @(sampled);
    axi_ready_percent = 0;
    id = axi_submit(0, 18'h00000, 0, 0);
    while (axi_rd_state != 2) @(sampled);
    wait_cycles(6);
    axi_ready_percent = 100;
    rst_n_next = 0;
    ctl_rst_n_next = 0;
    wait_cycles(1);
    x = core_low_edge;
    wait_until_cycle(x + 3);
    returns_in_reset = 1;
    scalars_in_reset = 1;
    request_load(3, 30, LDS, '1, 1);
    request_load(0, 31, MEM, draw.load_mask(load_partial_percent), 0);
    scalar_queue.push_back('{simd: 2'd2, index: 8'd21, write: 1, wdata: draw.rand32()});
    scalar_queue.push_back('{simd: 2'd2, index: 8'd21, write: 0, wdata: 0});
    axi_in_reset = 1;
    id = axi_submit(0, 18'h00000, 0, 0);
    wait_until_cycle(x + 16);
    for (int s = 0; s < 4; s++) queue_op(s, draw.alu_op(3, 3'b000, 0, 5, 6, 7, 8 + s, '1));
    rst_n_next = 1;
    ctl_rst_n_next = 1;
    axi_wait(id, resp, value);
    axi_in_reset = 0;
    wait_until_active();
    wait_cycles(8);
    if (first_window_issued != 4'hF) fail($sformatf("operations not issued in the first window after both resets (%b)", first_window_issued));
    returns_in_reset = 0;
    scalars_in_reset = 0;
    loads_random = 1;
    wait_cycles(300);
    drain("both resets");
    check_drops();

    note("phase: register contents after the resets");
    store_sweep(0, 24);
    report_counts("resets");
  endtask

  // test=scalar
  task automatic test_scalar();
    bit [31:0] value;
    int s;
    int i;
    init_scalars(0, 32);
    init_vectors_by_returns(0, 8);

    note("phase: scalar unit requests against operand reads of four scalar registers");
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(0, 8);
      mix[t].percent_issue = 100;
      mix[t].percent_scalar = 60;
      mix[t].sgpr_lo = 0;
      mix[t].sgpr_count = 4;
      mix[t].percent_partial = 0;
      mix[t].percent_three = 40;
    end
    random_issue = 4'hF;
    scalar_random = 1;
    scalar_random_percent = 90;
    scalar_write_percent = 50;
    scalar_pool_lo = 0;
    scalar_pool_count = 4;
    scalar_simds = 4'hF;
    wait_cycles(1500);
    note($sformatf("writes taken at the capture edge of a reading operation: %0d, three edges before: %0d", scalar_same_edge, scalar_third_edge));

    note("phase: scalar unit requests to SIMD 0 only");
    scalar_simds = 4'b0001;
    scalar_random_percent = 100;
    wait_cycles(800);
    report_counts("scalar unit");

    note("phase: scalar debug accesses with the scalar unit running");
    scalar_simds = 4'hF;
    scalar_random_percent = 70;
    scalar_pool_count = 8;
    for (int t = 0; t < 4; t++) mix[t].sgpr_count = 24;
    for (int k = 0; k < 24; k++) begin
      s = draw.urand(4);
      i = 16 + draw.urand(8);
      if (draw.chance(50)) axi_write(scalar_address(s, i), draw.rand32());
      else axi_read(scalar_address(s, i), value);
    end
    drain("scalar unit");
    note($sformatf("writes taken at the capture edge of a reading operation: %0d, three edges before: %0d", scalar_same_edge, scalar_third_edge));
    if (scalar_same_edge == 0 || scalar_third_edge == 0) fail("scalar write and operand read timing not covered");
    check_drops();
  endtask

  // test=random
  task automatic test_random();
    init_scalars(0, 32);
    init_vectors_by_returns(0, 48);
    for (int epoch = 0; epoch < 6; epoch++) begin
      for (int s = 0; s < 4; s++) begin
        mix[s] = make_mix(draw.urand(16), 16 + draw.urand(17));
        mix[s].percent_issue = 50 + draw.urand(51);
        mix[s].percent_store = draw.urand(31);
        mix[s].percent_scalar = draw.urand(41);
        mix[s].sgpr_count = 24;
        mix[s].percent_partial = draw.urand(61);
        mix[s].percent_dependent = draw.urand(81);
        mix[s].percent_nowrite = draw.urand(11);
        mix[s].percent_three = 20 + draw.urand(61);
        mix[s].store_link = draw.urand(3) - 1;
      end
      for (int link = 0; link < 2; link++) begin
        st_ready_mode[link] = draw.urand(5);
        if (st_ready_mode[link] == 3 && draw.urand(2) == 0) st_ready_mode[link] = 1;
        st_ready_percent[link] = 20 + draw.urand(81);
        st_ready_delay[link] = draw.urand(4);
        return_idle_percent[link] = draw.urand(50);
      end
      random_issue = 4'hF;
      loads_random = 1;
      loads_random_percent = draw.urand(11);
      load_reg_lo = 0;
      load_reg_count = 48;
      load_partial_percent = draw.urand(101);
      load_gap = draw.urand(33);
      scalar_random = 1;
      scalar_random_percent = draw.urand(61);
      scalar_pool_lo = 0;
      scalar_pool_count = 16;
      axi_random = 1;
      axi_random_percent = draw.urand(31);
      axi_vector_lo = 0;
      axi_vector_count = 48;
      axi_scalar_lo = 16;
      axi_scalar_count = 8;
      axi_ready_percent = 50 + draw.urand(51);
      break_rule2_percent = 5;
      off_window_percent = 1;
      note($sformatf("phase: random epoch %0d, store ready modes %0d and %0d", epoch, st_ready_mode[MEM], st_ready_mode[LDS]));
      for (int i = 0; i < 800; i++) begin
        @(sampled);
        if (draw.chance(1) && draw.urand(4) == 0) inject_missing[draw.urand(4)] = 1;
        if (draw.chance(1) && draw.urand(4) == 0) inject_spurious[draw.urand(4)] = 1;
      end
      report_counts($sformatf("epoch %0d", epoch));
    end
    for (int link = 0; link < 2; link++) st_ready_mode[link] = 0;
    drain("random mix");
    for (int s = 0; s < 4; s++) begin
      inject_missing[s] = 0;
      inject_spurious[s] = 0;
    end
    check_drops();
    store_sweep(0, 48);
  endtask

  function automatic bit part_selected(string name);
    return part_name == "all" || part_name == name;
  endfunction

  // tell whether +test= lists a test, for the parts that run in the power-up
  function automatic bit test_listed(string name);
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != "+") continue;
      if (test_name.substr(from, i - 1) == name) return 1;
      from = i + 1;
    end
    return 0;
  endfunction

  // return quarters against a partial or full write of their register
  task automatic slots_behind_partial();
    int s;
    int link;
    int nsrc;
    longint strobe;
    longint taken;
    longint taken_min;
    longint taken_max;
    bit [63:0] write_mask;
    int simds;
    operation_t op;
    for (int kind = 0; kind < 3; kind++) begin
      // Offer each offset on every SIMD for a full write. It reads no old row, so only its
      // pending write holds the return back, and that is checked in every cycle of the window.
      nsrc = (kind == 1) ? 3 : 1;
      write_mask = (kind == 2) ? '1 : 64'h0000_0000_0000_FF00;
      simds = (kind == 2) ? 4 : 1;
      if (kind == 2) note("phase: return quarters for lanes 0 to 7 behind a full write of v1 with 1 vector source, on every SIMD");
      else note($sformatf("phase: return quarters for lanes 0 to 7 behind a write of v1 lanes 8 to 15 with %0d vector sources", nsrc));
      for (int q = 0; q < 4; q++) begin
        taken_min = 1000;
        taken_max = -1;
        for (int trial = 0; trial < 17 * simds; trial++) begin
          int offset;
          offset = trial / simds;
          s = (q + offset + trial) % 4;
          link = offset % 2;

          // issue at the next strobe, offer the quarter offset cycles later
          wait_strobe_ahead(s);
          strobe = cycle + 1;
          op = draw.alu_op(nsrc, 3'b000, 0, 2 + draw.urand(6), 2 + draw.urand(6), 2 + draw.urand(6), 1, write_mask);
          queue_op(s, op);
          wait_cycles(offset);
          request_return(s, 1, link, q, 16'h00FF);
          wait_loads();
          if (recent_ops[s].size() == 0 || recent_ops[s][$].cycle != strobe)
            fail($sformatf("SIMD %0d: write of v1 not issued at the strobe of cycle %0d", s, strobe));
          taken = ret_last_take[link] - strobe;
          if (taken < taken_min) taken_min = taken;
          if (taken > taken_max) taken_max = taken;

          // read every lane of v1 back
          queue_op(s, draw.alu_op(3, 3'b000, 0, 1, 2 + draw.urand(6), 1, 8 + draw.urand(4), '1));
          drain("return behind a write");
        end
        note($sformatf("quarter %0d: %0d returns offered 0 to 16 cycles after the issue, taken %0d to %0d cycles after it, v1 read back",
                       q, 17 * simds, taken_min, taken_max));
      end
    end
    report_counts("returns behind writes");
  endtask

  // return quarters starved of slots, with one window in four left for iss_slot_wait
  task automatic slots_returns();
    int sent [4];
    longint next_send [4];
    bit [15:0] mask;
    int count;
    int waited;
    string kind;
    longint gaps_before;
    longint empty_before;
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(16, 16);
      mix[t].percent_issue = 100;
      mix[t].percent_three = 100;
      mix[t].percent_partial = 0;
      mix[t].percent_scalar = 0;
    end
    random_issue = 4'hF;
    wait_cycles(40);
    gaps_before = slot_wait_gaps;
    empty_before = windows_empty;
    for (int full = 0; full < 2; full++) begin
      kind = full ? "full-mask" : "partial";
      note($sformatf("phase: %s return quarters, one at a time on each SIMD, against full-rate three-source operations", kind));
      count = full ? 8 : 16;
      ret_wait_worst = 0;
      ret_offer_worst = 0;
      ret_wait_limit = 256;
      for (int t = 0; t < 4; t++) begin
        sent[t] = 0;
        next_send[t] = cycle + draw.urand(8);
      end
      waited = 0;
      while (sent[0] + sent[1] + sent[2] + sent[3] < 4 * count || loads.size() > 0) begin
        @(sampled);
        waited++;
        if (waited > 20000) fail("return quarters against full-rate operations stuck");
        for (int t = 0; t < 4; t++) begin
          if (loads_pending(t)) begin
            next_send[t] = -1;
          end else if (next_send[t] < 0) begin
            next_send[t] = cycle + draw.urand(8);
          end else if (sent[t] < count && cycle >= next_send[t]) begin
            mask = 16'(draw.rand32());
            if (draw.chance(25)) mask = 16'd1 << draw.urand(16);
            if (mask == 16'h0000) mask[draw.urand(16)] = 1;
            if (mask == 16'hFFFF) mask[draw.urand(16)] = 0;
            if (full) mask = '1;
            request_return(t, draw.urand(8), t % 2, draw.urand(4), mask);
            sent[t]++;
          end
        end
      end
      ret_wait_limit = 0;
      note($sformatf("%s return quarters: longest wait %0d cycles from transfer to iss_ret_done, %0d cycles from offer to transfer",
                     kind, ret_wait_worst, ret_offer_worst));
    end
    note($sformatf("%0d windows left empty for iss_slot_wait, %0d other windows empty",
                   slot_wait_gaps - gaps_before, windows_empty - empty_before - (slot_wait_gaps - gaps_before)));
    drain("returns against full-rate operations");

    note("phase: operations read the returned registers");
    for (int t = 0; t < 4; t++)
      for (int r = 0; r < 8; r++) queue_op(t, draw.alu_op(3, 3'b000, 0, r, (r + 1) % 8, (r + 2) % 8, 16 + r, '1));
    drain("reads of returned registers");
    report_counts("returns against full-rate operations");
  endtask

  // stores held by a stalled link, then starved of slots in the same way
  task automatic slots_stores();
    int r;
    longint issued;
    longint ready;
    longint worst;
    longint done_before;
    longint gaps_before;
    longint empty_before;
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(16, 16);
      mix[t].percent_issue = 100;
      mix[t].percent_three = 100;
      mix[t].percent_partial = 0;
      mix[t].percent_scalar = 0;
    end
    random_issue = 4'hF;
    wait_cycles(40);
    worst = 0;
    gaps_before = slot_wait_gaps;
    empty_before = windows_empty;
    note("phase: stores issued against a stalled link, then read under full-rate three-source operations");
    for (int link = 0; link < 2; link++)
      for (int s = 0; s < 4; s++) begin
        st_ready_mode[link] = 3;
        wait_cycles(2);
        r = 8 + draw.urand(8);
        done_before = st_done_count[s];
        queue_op(s, draw.store_op(r, (s % 2 == 0) ? '1 : draw.random_mask(), link));
        while (issue_queue[s].size() > 0) @(sampled);
        issued = cycle;
        wait_cycles(100);

        // raise the ready and time the store
        st_ready_mode[link] = 0;
        ready = cycle + 1;
        while (st_done_count[s] == done_before) begin
          @(sampled);
          if (cycle - ready > 256)
            fail($sformatf("SIMD %0d: store of v%0d to link %0d not done within 64 windows of its st_ready rising", s, r, link));
        end
        note($sformatf("SIMD %0d: store of v%0d to link %0d done %0d cycles after st_ready rose, %0d cycles after its issue",
                       s, r, link, cycle - ready, cycle - issued));
        if (cycle - ready > worst) worst = cycle - ready;
      end
    note($sformatf("longest store wait after st_ready rose: %0d cycles", worst));
    note($sformatf("%0d windows left empty for iss_slot_wait, %0d other windows empty",
                   slot_wait_gaps - gaps_before, windows_empty - empty_before - (slot_wait_gaps - gaps_before)));
    drain("stores against full-rate operations");
    report_counts("stores against full-rate operations");
  endtask

  // test=slots
  task automatic test_slots();
    if (part_name != "all" && part_name != "behind" && part_name != "returns" && part_name != "stores")
      fail($sformatf("unknown part %s of test slots", part_name));
    init_scalars(0, 16);
    init_vectors_by_returns(0, 32);
    if (part_selected("behind")) slots_behind_partial();
    if (part_selected("returns")) slots_returns();
    if (part_selected("stores")) slots_stores();
    check_drops();
  endtask

  // operations off the window strobe
  task automatic windows_cadence();
    longint strobe;
    int gaps [4];
    operation_t op;
    issued_t timed;
    string legal;
    for (int pattern = 0; pattern < 3; pattern++) begin
      if (pattern < 2) gaps = '{5, 6, 7, 9};
      else gaps = '{5, 11, 18, 27};
      legal = (pattern == 0) ? "the first and fourth" : "all";
      note($sformatf("phase: operations driven %0d, %0d, %0d and %0d cycles after a strobe, with operations on %s strobes",
                     gaps[0], gaps[1], gaps[2], gaps[3], legal));
      for (int s = 0; s < 4; s++) begin
        // queue operations for every strobe, or for the first and the fourth
        wait_strobe_ahead(s);
        strobe = cycle + 1;
        for (int w = 0; w < ((pattern == 2) ? 8 : 4); w++)
          if (pattern == 0 && (w == 1 || w == 2)) queue_empty(s, 1);
          else queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(8), draw.urand(8), draw.urand(8), 8 + draw.urand(8), '1));

        // time operations between the strobes, writing the registers that the others read
        for (int k = 0; k < 4; k++) begin
          if (k == 2) op = draw.store_op(draw.urand(8), '1, s % 2);
          else op = draw.alu_op(3, 3'b000, 0, 8 + draw.urand(8), draw.urand(8), draw.urand(8), draw.urand(8), '1);
          timed.cycle = strobe + gaps[k];
          timed.op = op;
          timed_ops[s].push_back(timed);
        end
        while (timed_ops[s].size() > 0 || issue_queue[s].size() > 0) @(sampled);
        drain("operations off the window");
      end
    end
    report_counts("cadence drops");
    check_drops();
  endtask

  // window phase and first operation after a core reset
  task automatic windows_restart();
    for (int k = 0; k < 4; k++) begin
      note($sformatf("phase: core reset of %0d cycles, asserted in window phase %0d", 4 + k, k));
      wait_strobe_ahead(k);
      wait_cycles(k + 1);
      rst_n_next = 0;
      wait_cycles(4 + k);
      for (int s = 0; s < 4; s++) begin
        queue_op(s, draw.alu_op(3, 3'b000, 0, draw.urand(8), draw.urand(8), draw.urand(8), 8 + s, '1));
        queue_op(s, draw.alu_op(3, 3'b000, 0, 8 + s, draw.urand(8), 8 + s, 12 + s, '1));
      end
      rst_n_next = 1;
      wait_until_active();
      wait_cycles(8);
      if (first_window_issued != 4'hF)
        fail($sformatf("operations not issued in the first window after the core reset (%b)", first_window_issued));
      note($sformatf("first window strobe 0 to 3: %0d, %0d, %0d and %0d cycles after iss_active rose",
                     first_strobe_offset[0], first_strobe_offset[1], first_strobe_offset[2], first_strobe_offset[3]));
      drain("first operations after the core reset");
      check_drops();
    end
  endtask

  // vector debug accesses timed out or cut by a control reset
  task automatic windows_debug();
    bit [31:0] value;
    bit [1:0] resp;
    int id;
    int l;
    int cut_lane;
    int waited;
    string kind;
    longint start;
    longint held;

    note("phase: vector reads timed out under full-rate issue, then reads of v9 with empty windows");
    for (int s = 0; s < 4; s++) begin
      mix[s] = make_mix(0, 16);
      mix[s].percent_issue = 100;
      mix[s].percent_partial = 0;
      ignore_dbg_wait[s] = 1;
      random_issue = 4'b0001 << s;
      wait_cycles(20);
      l = draw.urand(64);
      start = cycle;
      id = axi_submit(0, vector_address(s, 5, l), 0, 4'h0, 1);
      axi_wait(id, resp, value);
      note($sformatf("SIMD %0d: read of v5 lane %0d under full-rate issue, response %0d after %0d cycles", s, l, resp, cycle - start));
      random_issue = '0;
      ignore_dbg_wait[s] = 0;
      l = draw.urand(64);
      start = cycle;
      id = axi_submit(0, vector_address(s, 9, l), 0, 4'h0);
      axi_wait(id, resp, value);
      note($sformatf("SIMD %0d: read of v9 lane %0d with empty windows, response %0d after %0d cycles", s, l, resp, cycle - start));
      drain("read after a time-out");
    end

    note("phase: vector writes timed out under full-rate issue, then empty windows");
    for (int s = 0; s < 4; s++) begin
      ignore_dbg_wait[s] = 1;
      random_issue = 4'b0001 << s;
      wait_cycles(20);
      l = draw.urand(64);
      start = cycle;
      id = axi_submit(1, vector_address(s, 6, l), draw.rand32(), 4'hF, 1);
      axi_wait(id, resp, value);
      note($sformatf("SIMD %0d: write of v6 lane %0d under full-rate issue, response %0d after %0d cycles", s, l, resp, cycle - start));
      random_issue = '0;
      ignore_dbg_wait[s] = 0;
      wait_cycles(200);
      axi_read(vector_address(s, 6, l), value);
      for (int r = 0; r < 16; r += 3) queue_op(s, draw.alu_op(3, 3'b000, 0, r, (r + 1) % 16, (r + 2) % 16, 0, '1, 0));
      drain("write after a time-out");
      note($sformatf("SIMD %0d: v0 to v15 unchanged 200 cycles after the time-out", s));
    end

    note("phase: control reset while a vector write or read waits for windows");
    for (int s = 0; s < 4; s++)
      for (int write = 1; write >= 0; write--) begin
        mix[s] = make_mix(0, 16);
        mix[s].percent_issue = 100;
        mix[s].percent_partial = 0;
        ignore_dbg_wait[s] = 1;
        random_issue = 4'b0001 << s;
        wait_cycles(20);
        cut_lane = draw.urand(64);
        kind = write ? "write" : "read";
        id = axi_submit(write[0], vector_address(s, 5, cut_lane), draw.rand32(), 4'hF);

        // cut the access after it has waited 40 cycles for windows
        held = 0;
        waited = 0;
        while (held < 40) begin
          @(sampled);
          waited++;
          if (iss_dbg_wait[s]) held++;
          if (waited > 400) fail($sformatf("SIMD %0d: vector access to be cut never waited for windows", s));
        end
        ctl_rst_n_next = 0;
        wait_cycles(12);
        ctl_rst_n_next = 1;
        wait_cycles(20);

        // read another register while the cut access still waits, then leave windows
        l = draw.urand(64);
        start = cycle;
        id = axi_submit(0, vector_address(s, 9, l), 0, 4'h0);
        wait_cycles(60);
        ignore_dbg_wait[s] = 0;
        axi_wait(id, resp, value);
        note($sformatf("SIMD %0d: %s of v5 lane %0d cut by the control reset, then read of v9 lane %0d, response %0d after %0d cycles",
                       s, kind, cut_lane, l, resp, cycle - start));

        // access other registers, then look at the lane of the cut write
        axi_write(vector_address((s + 1) % 4, 11, draw.urand(64)), draw.rand32());
        axi_read(vector_address(s, 13, draw.urand(64)), value);
        resolve_cutoffs();
        wait_cycles(200);
        axi_read(vector_address(s, 5, cut_lane), value);
        random_issue = '0;
        queue_op(s, draw.alu_op(3, 3'b000, 0, 5, draw.urand(16), 5, 10, '1));
        drain("accesses after a control reset");
      end
    report_counts("debug cut-offs");
  endtask

  // test=windows
  task automatic test_windows();
    if (part_name != "all" && part_name != "cadence" && part_name != "restart" && part_name != "debug")
      fail($sformatf("unknown part %s of test windows", part_name));
    init_scalars(0, 16);
    init_vectors_by_returns(0, 16);
    if (part_selected("cadence")) windows_cadence();
    if (part_selected("restart")) windows_restart();
    if (part_selected("debug")) windows_debug();
    check_drops();
  endtask

  // undo the settings that a test before in the same run may have left
  function automatic void plain_links();
    for (int link = 0; link < 2; link++) begin
      return_idle_percent[link] = 0;
      st_ready_mode[link] = 0;
    end
    axi_ready_percent = 100;
  endfunction

  // a partial return mask with the given lane clear and at least one lane set
  function automatic bit [15:0] mask_without(int lane);
    bit [15:0] mask;
    mask = 16'(draw.rand32());
    mask[lane] = 0;
    if (mask == 16'h0000) mask[(lane + 1) % 16] = 1;
    return mask;
  endfunction

  // test=debug_return
  // Each trial takes a fresh register, so that a lost write shows once. The write is put on the
  // port from 12 cycles before to 24 cycles after the return quarter is offered, first with the
  // SIMDs idle and the trial starting in each cycle of the window in turn, then with every SIMD
  // issuing operations on other registers.
  task automatic test_debug_return();
    int s;
    int r;
    int q;
    int l;
    int spacing;
    int link;
    int id;
    int misses;
    int lost;
    int waited;
    bit busy;
    bit [15:0] mask;
    bit [31:0] value;
    bit [1:0] resp;
    string spacings;
    plain_links();
    init_scalars(0, 16);
    init_vectors_by_returns(0, 16);
    init_vectors_by_returns(64, 19);
    for (int t = 0; t < 4; t++) begin
      mix[t] = make_mix(0, 16);
      mix[t].percent_issue = 90;
      mix[t].percent_store = 0;
    end
    tally_operands = 1;
    lost = 0;
    spacings = "";
    for (int trial = 0; trial < 2 * 37; trial++) begin
      spacing = trial % 37 - 12;
      busy = trial >= 37;
      s = 3 - trial % 4;
      r = 64 + trial / 4;
      link = (trial / 4) % 2;
      q = draw.urand(4);
      l = draw.urand(16);
      mask = mask_without(l);
      l += 16 * q;
      if (trial == 0) note("phase: debug writes from 12 cycles before to 24 cycles after a partial return to the same register, SIMDs idle");
      if (trial == 37) note("phase: the same while every SIMD issues operations on v0 to v15");

      // put the write on the port spacing cycles after the return is offered
      if (busy) begin
        random_issue = 4'hF;
        wait_cycles(draw.urand(8));
      end else begin
        wait_strobe_ahead(s);
        wait_cycles(trial % 4);
      end
      if (spacing < 0) begin
        id = axi_submit(1, vector_address(s, r, l), draw.rand32(), 4'hF);
        wait_cycles(-spacing);
        request_return(s, r, link, q, mask);
      end else begin
        request_return(s, r, link, q, mask);
        wait_cycles(spacing);
        id = axi_submit(1, vector_address(s, r, l), draw.rand32(), 4'hF);
      end
      axi_wait(id, resp, value);
      wait_loads();
      if (resp != OKAY) fail($sformatf("debug write of v%0d lane %0d of SIMD %0d: response %0d", r, l, s, resp));

      // read every lane of the register back
      misses = operand_misses;
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 100 + s, '1));
      waited = 0;
      while (issue_queue[s].size() > 0) begin
        @(sampled);
        waited++;
        if (waited > 400) fail($sformatf("SIMD %0d: read-back of v%0d not issued", s, r));
      end
      wait_cycles(12);
      if (operand_misses > misses) begin
        lost++;
        spacings = {spacings, $sformatf(" %0d", spacing)};
        note($sformatf("spacing %0d: SIMD %0d v%0d lane %0d written from cycle %0d, quarter %0d mask %04h offered on link %0d in cycle %0d, write lost",
                       spacing, s, r, l, axi_last_begin, q, mask, link, ret_offer_cycle[link]));
      end
      if (trial % 37 == 36) begin
        note($sformatf("%s: debug write lost at spacings%s", busy ? "SIMDs busy" : "SIMDs idle", (spacings == "") ? " none" : spacings));
        spacings = "";
      end
    end
    drain("debug writes around returns");
    tally_operands = 0;
    report_counts("debug writes around returns");
    if (lost > 0) fail($sformatf("debug write lost to a partial return of its register in %0d of 74 trials", lost));
  endtask

  // test=reset_return
  // A SIMD writes v0 to v7 in every window, and the cycle that takes rst_n low carries one more
  // write at a window strobe. A partial return to a register that no operation touched follows
  // the reset, and its clear lanes must keep the register's value.
  task automatic test_reset_return();
    int s;
    int r;
    int q;
    int link;
    int misses;
    int lost;
    bit [15:0] mask;
    string trials;
    plain_links();
    init_scalars(0, 16);
    init_vectors_by_returns(0, 8);
    init_vectors_by_returns(120, 8);
    tally_operands = 1;
    lost = 0;
    trials = "";
    for (int trial = 0; trial < 8; trial++) begin
      s = trial % 4;
      r = 120 + trial;
      link = trial % 2;
      q = (trial / 2) % 4;
      mask = mask_without(draw.urand(16));
      note($sformatf("phase: core reset with SIMD %0d writing v0 to v7, then a return to v%0d quarter %0d mask %04h", s, r, q, mask));

      // write full rows in every window, then reset at a strobe
      mix[s] = make_mix(0, 8);
      mix[s].percent_issue = 100;
      mix[s].percent_store = 0;
      mix[s].percent_nowrite = 0;
      mix[s].percent_partial = 0;
      mix[s].percent_dependent = 80;
      random_issue = 4'b0001 << s;
      wait_cycles(40);
      wait_strobe_ahead(s);
      random_issue = '0;
      issue_at_reset = 4'b0001 << s;
      rst_n_next = 0;
      wait_cycles(5);
      rst_n_next = 1;
      request_return(s, r, link, q, mask);
      wait_loads();
      wait_until_active();
      if (issue_at_reset != '0) fail($sformatf("SIMD %0d: no operation driven in the cycle that took rst_n low", s));

      // read every lane of the register back
      misses = operand_misses;
      queue_op(s, draw.alu_op(3, 3'b000, 0, r, r, r, 8 + s, '1));
      drain("return after a core reset");
      if (operand_misses > misses) begin
        lost++;
        trials = {trials, $sformatf(" %0d", trial)};
      end
    end
    tally_operands = 0;
    report_counts("returns after core resets");
    if (lost > 0) fail($sformatf("return after a core reset changed lanes outside its mask in %0d of 8 trials:%s", lost, trials));
  endtask

  task automatic axi_idle();
    int waited;
    waited = 0;
    while (axi_queue.size() > 0 || axi_rd_state != 0 || axi_wr_state != 0) begin
      @(sampled);
      waited++;
      if (waited > 2000) fail("AXI4-Lite accesses stuck");
    end
  endtask

  // Drive both resets low for 10 cycles, and give a read of ID that waits through them 200
  // cycles from edge R for its response.
  task automatic axi_through_reset(string what, int read_id, bit keep_driving, inout string faults);
    longint r_edge;
    int faults_before;
    bit answered;
    bit [1:0] resp;
    bit [31:0] data;
    faults_before = axi_quiet_faults;
    axi_quiet_notes = 0;
    axi_in_reset = keep_driving;
    rst_n_next = 0;
    ctl_rst_n_next = 0;
    wait_cycles(10);
    rst_n_next = 1;
    ctl_rst_n_next = 1;
    wait_cycles(1);
    r_edge = both_high_edge;
    axi_in_reset = 0;
    answered = 0;
    while (cycle < r_edge + 200 && !answered) begin
      @(sampled);
      answered = axi_resp_of.exists(read_id);
    end
    if (answered) begin
      resp = axi_resp_of[read_id];
      data = axi_data_of[read_id];
      axi_resp_of.delete(read_id);
      axi_data_of.delete(read_id);
      note($sformatf("%s: S = %0d, R = %0d, read of ID answered with %08h in cycle %0d, outputs high in %0d cycles of C(S+3) to C(R+4)",
                     what, both_low_edge, r_edge, data, cycle, axi_quiet_faults - faults_before));
    end else begin
      note($sformatf("%s: S = %0d, R = %0d, read of ID not answered within 200 cycles of edge R, outputs high in %0d cycles of C(S+3) to C(R+4)",
                     what, both_low_edge, r_edge, axi_quiet_faults - faults_before));
      axi_rd_state = 0;
      axi_r_hold = 0;
    end
    if (!answered || axi_quiet_faults > faults_before) faults = {faults, "; ", what};
    wait_until_active();
  endtask

  // wait for a condition of the AXI4-Lite master
  task automatic axi_wait_state(bit write, int state, string what);
    int waited;
    waited = 0;
    while (!(write ? (axi_wr_state == state && axi_bvalid) : (axi_rd_state == state && axi_arvalid))) begin
      @(sampled);
      waited++;
      if (waited > 200) fail($sformatf("AXI4-Lite master: %s not seen", what));
    end
  endtask

  // test=axi_reset
  task automatic test_axi_reset();
    int id;
    string faults;
    string what;
    if (part_name != "all" && part_name != "read" && part_name != "write")
      fail($sformatf("unknown part %s of test axi_reset", part_name));
    plain_links();
    axi_restart_watch = 1;
    faults = "";

    if (part_selected("read")) begin
      note("phase: both resets while a read of ID waits for its address handshake");
      for (int offset = 0; offset < 4; offset++)
        for (int keep = 0; keep < 2; keep++) begin
          axi_idle();
          wait_cycles(draw.urand(2));
          id = axi_submit(0, 18'h00000, 0, 0);
          axi_wait_state(0, 1, "read address on the port");
          wait_cycles(offset);
          if (keep) what = $sformatf("read offered %0d cycles before the resets and held through them", offset);
          else what = $sformatf("read offered %0d cycles before the resets and again after them", offset);
          if (axi_rd_state != 1) begin
            note($sformatf("%s: address taken before the resets, not counted", what));
            axi_idle();
            continue;
          end
          axi_through_reset(what, id, keep[0], faults);
        end
    end

    if (part_selected("write")) begin
      note("phase: both resets while a write response waits for axi_bready");
      for (int offset = 0; offset < 4; offset++) begin
        axi_idle();
        axi_ready_percent = 0;
        void'(axi_submit(1, 18'h00000, draw.rand32(), 4'hF));
        axi_wait_state(1, 2, "write response");
        wait_cycles(offset);
        id = axi_submit(0, 18'h00000, 0, 0);
        what = $sformatf("write response held for %0d cycles before the resets", offset);
        axi_ready_percent = 100;
        axi_through_reset(what, id, offset % 2 == 1, faults);
      end
    end

    axi_restart_watch = 0;
    if (faults != "") fail($sformatf("AXI4-Lite port through both resets: %0d output samples high while the control domain was stopped or in reset%s",
                                     axi_quiet_faults, faults));
  endtask

  // test=axi_power_up
  // Offer a read of ID in cycle C(R) of the power-up reset, the first cycle after both resets
  // end, and give it 200 cycles from edge R for its response. A master that took an address
  // handshake or a response from the power-up values would wait for ever or read stale data.
  task automatic axi_power_up_read();
    int id;
    longint r_edge;
    bit [1:0] resp;
    bit [31:0] data;
    axi_restart_watch = 1;

    // offer the read from edge R
    wait_cycles(1);
    r_edge = both_high_edge;
    id = axi_submit(0, 18'h00000, 0, 0);
    wait_cycles(1);
    if (axi_last_begin != r_edge || !axi_arvalid)
      fail($sformatf("power-up: read of ID not on the port in C(R), R = %0d", r_edge));
    note($sformatf("power-up: read of ID on the port in C(R), R = %0d", r_edge));

    // wait for the response
    while (cycle < r_edge + 200 && !axi_resp_of.exists(id)) @(sampled);
    if (!axi_resp_of.exists(id))
      fail($sformatf("power-up: read of ID offered in C(R), R = %0d, not answered within 200 cycles of edge R", r_edge));
    resp = axi_resp_of[id];
    data = axi_data_of[id];
    axi_resp_of.delete(id);
    axi_data_of.delete(id);
    checks++;
    if (resp != OKAY || data != 32'h5652_4601)
      fail($sformatf("power-up: read of ID offered in C(R) answered with response %0d and %08h", resp, data));
    note($sformatf("power-up: read of ID answered with OKAY and %08h in cycle C(R+%0d)", data, cycle - r_edge));
    axi_restart_watch = 0;
  endtask

  // test=partial_rate
  // Partial writes with zero to two vector sources, each issued at the first window that the
  // issue rules allow, half of them reading the last result.
  task automatic test_partial_rate();
    int previous;
    int sources [2];
    int nsrc;
    real interval;
    real worst;
    plain_links();
    init_scalars(0, 16);
    init_vectors_by_returns(0, 16);
    note("phase: 200 partial writes of up to two vector sources on each SIMD");
    for (int s = 0; s < 4; s++) begin
      measure_count[s] = 0;
      previous = draw.urand(16);
      for (int i = 0; i < 200; i++) begin
        nsrc = i % 3;
        sources[0] = draw.urand(16);
        sources[1] = draw.urand(16);
        if (i % 2 == 1 && nsrc > 0) sources[draw.urand(nsrc)] = previous;
        queue_op(s, draw.alu_op(nsrc, 3'b000, 0, sources[0], sources[1], 0, draw.urand(16), draw.partial_mask()), ENTRY_OP, 1);
        previous = int'(issue_queue[s][$].op.dst);
      end
    end
    drain("partial writes");
    worst = 0.0;
    for (int s = 0; s < 4; s++) begin
      interval = real'(measure_last[s] - measure_first[s]) / real'(measure_count[s] - 1);
      note($sformatf("SIMD %0d: %0d partial writes, first operands in cycle %0d, last in cycle %0d, %0.3f cycles each",
                     s, measure_count[s], measure_first[s], measure_last[s], interval));
      if (measure_count[s] != 200) fail($sformatf("SIMD %0d: %0d of 200 partial writes delivered operands", s, measure_count[s]));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE partial_op_interval_cycles %0.3f", worst);

    note("phase: every register read back");
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 16; r++) queue_op(s, draw.alu_op(3, 3'b000, 0, r, (r + 1) % 16, (r + 2) % 16, 16 + r, '1));
    drain("read-back of partial writes");
    check_drops();
  endtask

  // clock from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part_name));
    draw = new(seed);
    model = new();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 128; r++) begin
        last_use[s][r] = -1000;
        load_reserved[s][r] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        scalar_write_edge[s][i] = -1000;
        scalar_read_edge[s][i] = -1000;
      end
      for (int i = 0; i < 8; i++) begin
        res_plan_valid[s][i] = 0;
        res_plan_data[s][i] = '0;
      end
      mix[s] = make_mix(0, 8);
      window_history[s] = '0;
      gap_left[s] = 0;
      gap_rearm[s] = 0;
      last_window[s] = -100;
      last_dst[s] = '0;
      vdbg_reg[s] = '0;
      vdbg_hold_until[s] = 0;
      vdbg_hold_reg[s] = '0;
      sdbg_index[s] = '0;
      sdbg_hold_until[s] = 0;
      dbg_exempt_until[s] = 0;
      vdbg_outstanding[s] = 0;
      dbg_wait_alone[s] = 0;
      slot_wait_alone[s] = 0;
      dbg_wait_cycles[s] = 0;
      slot_wait_cycles[s] = 0;
      slot_wait_fall[s] = -1;
      ret_done_last[s] = -100;
      sdbg_hold_index[s] = '0;
      inject_missing[s] = 0;
      inject_spurious[s] = 0;
      measure_first[s] = 0;
      measure_last[s] = 0;
      measure_count[s] = 0;
      operations[s] = 0;
      stores_issued[s] = 0;
      ret_done_count[s] = 0;
      ret_progress[s] = 0;
      st_done_count[s] = 0;
      window_seen[s] = -1;
      active_rise[s] = -1;
      first_strobe_offset[s] = -1;
      for (int link = 0; link < 2; link++) begin
        ret_taken[link][s] = 0;
        store_quarter[link][s] = 0;
        st_other_run[link][s] = 0;
      end
    end
    for (int link = 0; link < 2; link++) begin
      return_idle_percent[link] = 0;
      st_ready_mode[link] = 0;
      st_ready_percent[link] = 100;
      st_ready_delay[link] = 2;
      st_wait[link] = 0;
      ret_offer_cycle[link] = 0;
      ret_last_take[link] = 0;
      st_hold_simd[link] = '0;
      st_hold_tag[link] = '0;
      st_hold_quarter[link] = '0;
      st_hold_mask[link] = '0;
      st_hold_data[link] = '0;
    end
    note($sformatf("test %s, seed %0d, clock period %0.3f ns, %0d staging rows", test_name, seed, period_ns, STAGING_ROWS));
    if (part_name != "all") note($sformatf("part %s only", part_name));

    note("phase: power-up reset of both domains");
    wait_cycles(12);
    rst_n_next = 1;
    ctl_rst_n_next = 1;
    if (test_listed("axi_power_up")) axi_power_up_read();
    wait_until_active();
    wait_cycles(8);
    power_up_watch = 0;
    if (power_up_faults > 0)
      fail($sformatf("power-up: AXI4-Lite ready or valid output high in %0d cycles of C(S+4) to C(R+4), S = %0d, R = %0d",
                     power_up_faults, power_up_low_edge(), both_high_edge));

    // run each test of a list such as debug+debug_return in turn
    begin
      string name;
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i < test_name.len() && test_name[i] != "+") continue;
        name = test_name.substr(from, i - 1);
        from = i + 1;
        note($sformatf("test %s", name));
        case (name)
          "workload": test_workload();
          "partial": test_partial();
          "hazards": test_hazards();
          "links": test_links();
          "debug": test_debug();
          "resets": test_resets();
          "scalar": test_scalar();
          "random": test_random();
          "slots": test_slots();
          "windows": test_windows();
          "debug_return": test_debug_return();
          "reset_return": test_reset_return();
          "axi_reset": test_axi_reset();
          "partial_rate": test_partial_rate();
          // axi_power_up runs in the power-up reset
          "axi_power_up": ;
          default: fail($sformatf("unknown test %s", name));
        endcase
        drain($sformatf("end of test %s", name));
      end
    end

    drain("end of test");
    report_counts("summary");
    $display("summary: test %s passed %0d checks in %0d cycles", test_name, checks, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
