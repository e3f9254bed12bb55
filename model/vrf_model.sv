// Balustrade-VRF reference model
package vrf_model;

  localparam bit [31:0] ID_VALUE = 32'h5652_4601;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // issue port fields
  typedef struct packed {
    bit        store;
    bit [1:0]  nsrc;
    bit [6:0]  src0;
    bit [6:0]  src1;
    bit [6:0]  src2;
    bit [2:0]  scalar;
    bit [7:0]  sgpr;
    bit        wr;
    bit [6:0]  dst;
    bit [63:0] mask;
    bit [7:0]  tag;
    bit        link;
  } operation_t;

  // operand quarters of one operation, lane by lane known or not
  typedef struct packed {
    bit [3:0][2:0][511:0] value;
    bit [3:0][2:0][15:0]  known;
  } operands_t;

  // data register of a store as it was at issue
  typedef struct packed {
    bit [7:0]        tag;
    bit              link;
    bit [63:0]       mask;
    bit [3:0][511:0] data;
    bit [3:0][15:0]  known;
  } store_data_t;

  // ALU of the testbench, also used to predict every written result
  function automatic bit [31:0] alu(bit [31:0] a, bit [31:0] b, bit [31:0] c, int lane);
    bit [31:0] rotated;
    rotated = {b[24:0], b[31:25]};
    return (a ^ rotated) + (c * 32'h9E37_79B1) + (32'(lane) * 32'h0101_0203) + 32'h0000_003C;
  endfunction

  function automatic bit writes(operation_t op);
    return !op.store && op.wr;
  endfunction

  function automatic bit takes_two_windows(operation_t op, int staging_rows);
    if (!writes(op) || op.mask == '1) return 0;
    if (staging_rows == 1) return 1;
    return op.nsrc == 2'd3 && op.scalar == 3'b000;
  endfunction

  function automatic bit reads_scalar(operation_t op);
    if (op.store) return 0;
    for (int k = 0; k < 3; k++)
      if (k < op.nsrc && op.scalar[k]) return 1;
    return 0;
  endfunction

  function automatic bit [6:0] source(operation_t op, int k);
    return (k == 0) ? op.src0 : (k == 1) ? op.src1 : op.src2;
  endfunction

  // vector registers read or written by an operation
  function automatic bit [127:0] registers_used(operation_t op);
    bit [127:0] used;
    used = '0;
    if (op.store) begin
      used[op.src0] = 1;
      return used;
    end
    for (int k = 0; k < 3; k++)
      if (k < op.nsrc && !op.scalar[k]) used[source(op, k)] = 1;
    if (op.wr) used[op.dst] = 1;
    return used;
  endfunction

  class block_model;
    // Register contents are undefined after power-up and where a reset cut a write, so every lane
    // and scalar carries a known flag, and only known values are compared.
    bit [31:0]   vreg [4][128][64];
    bit          vknown [4][128][64];
    bit [31:0]   sreg [4][256];
    bit          sknown [4][256];
    int unsigned drops [4];
    int unsigned result_errors [4];
    bit          drops_known;
    bit          core_ready;
    bit [31:0]   status_value;
    bit          status_known;

    function new();
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 128; r++)
          for (int l = 0; l < 64; l++) begin
            vreg[s][r][l] = '0;
            vknown[s][r][l] = 0;
          end
        for (int i = 0; i < 256; i++) begin
          sreg[s][i] = '0;
          sknown[s][i] = 0;
        end
        drops[s] = 0;
        result_errors[s] = 0;
      end
      drops_known = 1;
      core_ready = 0;
      status_value = '0;
      status_known = 0;
    endfunction

    // operand k of one lane
    function automatic void operand(int s, operation_t op, int k, int lane,
                                    output bit [31:0] value, output bit known);
      bit [6:0] r;
      if (k >= op.nsrc) begin
        value = '0;
        known = 1;
      end else if (op.scalar[k]) begin
        value = sreg[s][op.sgpr];
        known = sknown[s][op.sgpr];
      end else begin
        r = source(op, k);
        value = vreg[s][r][lane];
        known = vknown[s][r][lane];
      end
    endfunction

    // run one ALU operation in issue order and give its operand quarters
    function automatic operands_t execute(int s, operation_t op);
      operands_t delivered;
      bit [31:0] value [3];
      bit known [3];
      bit [31:0] result [64];
      bit result_known [64];
      delivered = '0;
      for (int lane = 0; lane < 64; lane++) begin
        for (int k = 0; k < 3; k++) begin
          operand(s, op, k, lane, value[k], known[k]);
          delivered.value[lane / 16][k][(lane % 16) * 32 +: 32] = value[k];
          delivered.known[lane / 16][k][lane % 16] = known[k];
        end
        result[lane] = alu(value[0], value[1], value[2], lane);
        result_known[lane] = known[0] && known[1] && known[2];
      end
      if (writes(op))
        for (int lane = 0; lane < 64; lane++)
          if (op.mask[lane]) begin
            vreg[s][op.dst][lane] = result[lane];
            vknown[s][op.dst][lane] = result_known[lane];
          end
      return delivered;
    endfunction

    function automatic store_data_t store(int s, operation_t op);
      store_data_t record;
      record = '0;
      record.tag = op.tag;
      record.link = op.link;
      record.mask = op.mask;
      for (int lane = 0; lane < 64; lane++) begin
        record.data[lane / 16][(lane % 16) * 32 +: 32] = vreg[s][op.src0][lane];
        record.known[lane / 16][lane % 16] = vknown[s][op.src0][lane];
      end
      return record;
    endfunction

    function automatic void load_quarter(int s, int r, int q, bit [15:0] mask, bit [511:0] data);
      for (int l = 0; l < 16; l++)
        if (mask[l]) begin
          vreg[s][r][16 * q + l] = data[32 * l +: 32];
          vknown[s][r][16 * q + l] = 1;
        end
    endfunction

    function automatic void forget(int s, int r, bit [63:0] mask);
      for (int l = 0; l < 64; l++)
        if (mask[l]) vknown[s][r][l] = 0;
    endfunction

    function automatic void set_lane(int s, int r, int l, bit [31:0] value, bit known);
      vreg[s][r][l] = value;
      vknown[s][r][l] = known;
    endfunction

    function automatic void scalar_write(int s, int i, bit [31:0] value);
      sreg[s][i] = value;
      sknown[s][i] = 1;
    endfunction

    function automatic void set_scalar(int s, int i, bit [31:0] value, bit known);
      sreg[s][i] = value;
      sknown[s][i] = known;
    endfunction

    function automatic void drop(int s);
      drops[s]++;
    endfunction

    function automatic void result_error(int s);
      result_errors[s]++;
    endfunction

    function automatic void core_reset();
      for (int s = 0; s < 4; s++) begin
        drops[s] = 0;
        result_errors[s] = 0;
      end
      drops_known = 1;
      core_ready = 0;
    endfunction

    function automatic bit [31:0] drops_register(int s);
      bit [15:0] dropped;
      bit [15:0] errors;
      dropped = (drops[s] > 16'hFFFF) ? 16'hFFFF : 16'(drops[s]);
      errors = (result_errors[s] > 16'hFFFF) ? 16'hFFFF : 16'(result_errors[s]);
      return {errors, dropped};
    endfunction

    // one AXI4-Lite access: expected response, read data, and the write's effect
    function automatic void axi_access(bit write, bit [17:0] addr, bit [31:0] wdata, bit [3:0] strb,
                                       bit starved, output bit [1:0] resp, output bit [31:0] rdata,
                                       output bit rknown);
      int s;
      int index;
      int r;
      int l;
      resp = OKAY;
      rdata = '0;
      rknown = 1;
      if (addr == 18'h00000) begin
        if (write) resp = SLVERR;
        else rdata = ID_VALUE;
      end else if (addr == 18'h00004) begin
        if (write) resp = SLVERR;
        else begin
          rdata = status_value;
          rknown = status_known;
        end
      end else if (addr >= 18'h00010 && addr <= 18'h0001C && addr[1:0] == 2'b00) begin
        s = int'(addr[3:2]);
        if (write) resp = SLVERR;
        else begin
          rdata = drops_register(s);
          rknown = drops_known;
        end
      end else if (addr >= 18'h01000 && addr <= 18'h01FFC && addr[1:0] == 2'b00) begin
        s = int'(addr[11:10]);
        index = int'(addr[9:2]);
        if ((write && strb != 4'hF) || !core_ready || starved) resp = SLVERR;
        else if (write) scalar_write(s, index, wdata);
        else begin
          rdata = sreg[s][index];
          rknown = sknown[s][index];
        end
      end else if (addr >= 18'h20000 && addr[1:0] == 2'b00) begin
        s = int'(addr[16:15]);
        r = int'(addr[14:8]);
        l = int'(addr[7:2]);
        if ((write && strb != 4'hF) || !core_ready || starved) resp = SLVERR;
        else if (write) set_lane(s, r, l, wdata, 1);
        else begin
          rdata = vreg[s][r][l];
          rknown = vknown[s][r][l];
        end
      end else begin
        resp = DECERR;
      end
      if (resp != OKAY) begin
        rdata = '0;
        rknown = 1;
      end
    endfunction

  endclass

endpackage
