// Scalar register file

module sgpr_file (
  input  logic             clk,
  input  logic             rst_n,

  // Operand reads at E1
  input  logic [3:0]       simd_read,
  input  logic [3:0]       simd_read_next,
  input  logic [3:0][7:0]  simd_index,
  output logic [3:0][31:0] rdata,

  // Scalar unit port
  input  logic             sclr_valid,
  output logic             sclr_ready,
  input  logic [1:0]       sclr_simd,
  input  logic [7:0]       sclr_index,
  input  logic             sclr_write,
  input  logic [31:0]      sclr_wdata,
  output logic             sclr_rvalid,
  output logic [31:0]      sclr_rdata,

  // Debug access
  input  logic             debug_req,
  input  logic [1:0]       debug_simd,
  input  logic [7:0]       debug_index,
  input  logic             debug_write,
  input  logic [31:0]      debug_wdata,
  output logic             debug_grant
);

  logic             request_valid;
  logic [1:0]       request_simd;
  logic [7:0]       request_index;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             take;
  logic             request_go;
  logic             request_valid_next;
  logic [1:0]       request_simd_next;
  logic             read_pending;
  logic [1:0]       read_simd;
  logic [3:0]       unit_hit;
  logic [3:0]       debug_hit;
  logic [3:0]       port_ce;
  logic [3:0]       port_we;
  logic [3:0][7:0]  port_addr;
  logic [3:0][31:0] port_wdata;

  // Move the request register
  assign take               = sclr_valid && sclr_ready;
  assign request_go         = request_valid && !simd_read[request_simd];
  assign request_valid_next = take || (request_valid && !request_go);
  assign request_simd_next  = take ? sclr_simd : request_simd;

  // Register ready one cycle ahead
  // Ready is high when the register will be empty or will reach its memory at the next edge,
  // which needs the issue stage's next scalar read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      sclr_ready    <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      sclr_ready    <= !request_valid_next || !simd_read_next[request_simd_next];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_simd  <= sclr_simd;
      request_index <= sclr_index;
      request_write <= sclr_write;
      request_wdata <= sclr_wdata;
    end
  end

  // Arbitrate each memory port
  for (genvar s = 0; s < 4; s++) begin : g_port
    assign unit_hit[s]   = request_valid && request_simd == 2'(s);
    assign debug_hit[s]  = debug_req && debug_simd == 2'(s);
    assign port_ce[s]    = simd_read[s] || unit_hit[s] || debug_hit[s];
    assign port_we[s]    = !simd_read[s] && (unit_hit[s] ? request_write : debug_write);
    assign port_addr[s]  = simd_read[s] ? simd_index[s]
                         : (unit_hit[s] ? request_index : debug_index);
    assign port_wdata[s] = unit_hit[s] ? request_wdata : debug_wdata;
  end

  assign debug_grant = debug_req && !simd_read[debug_simd] && !unit_hit[debug_simd];

  // Scalar memories
  sram_256x32 u_sram0 (
    .clk  (clk),
    .ce   (port_ce[0]),
    .we   (port_we[0]),
    .addr (port_addr[0]),
    .wdata(port_wdata[0]),
    .rdata(rdata[0])
  );

  sram_256x32 u_sram1 (
    .clk  (clk),
    .ce   (port_ce[1]),
    .we   (port_we[1]),
    .addr (port_addr[1]),
    .wdata(port_wdata[1]),
    .rdata(rdata[1])
  );

  sram_256x32 u_sram2 (
    .clk  (clk),
    .ce   (port_ce[2]),
    .we   (port_we[2]),
    .addr (port_addr[2]),
    .wdata(port_wdata[2]),
    .rdata(rdata[2])
  );

  sram_256x32 u_sram3 (
    .clk  (clk),
    .ce   (port_ce[3]),
    .we   (port_we[3]),
    .addr (port_addr[3]),
    .wdata(port_wdata[3]),
    .rdata(rdata[3])
  );

  // Answer scalar unit reads in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      sclr_rvalid  <= 1'b0;
    end else begin
      read_pending <= request_go && !request_write;
      sclr_rvalid  <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_simd <= request_simd;
    if (read_pending) begin
      sclr_rdata <= rdata[read_simd];
    end
  end

endmodule
