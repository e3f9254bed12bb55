// AXI4-Lite control slave

module control_axi (
  input  logic            ctl_clk,
  input  logic            rst_n,
  input  logic            core_up,
  input  logic            stopped,
  input  logic [3:0]      simd_active,
  input  logic [3:0][1:0] drop_events,
  input  logic [3:0][1:0] error_events,

  // AXI4-Lite port
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [17:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [17:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  // Debug bridge
  output logic            debug_req,
  output logic            debug_vector,
  output logic            debug_write,
  output logic [1:0]      debug_simd,
  output logic [12:0]     debug_offset,
  output logic [31:0]     debug_wdata,
  input  logic            bridge_idle,
  input  logic            bridge_ack,
  input  logic            bridge_err,
  input  logic [31:0]     bridge_rdata
);

  localparam logic [31:0] Id     = 32'h5652_4601;
  localparam logic [1:0]  Okay   = 2'd0;
  localparam logic [1:0]  SlvErr = 2'd2;
  localparam logic [1:0]  DecErr = 2'd3;

  typedef enum logic [2:0] {
    Idle,
    ReadAccept,
    WriteAccept,
    DebugWait,
    DebugRequest,
    ReadResponse,
    WriteResponse
  } state_t;

  state_t           state;
  logic [17:0]      address;
  logic             write_access;
  logic             full_strobe;
  logic             hit_id;
  logic             hit_status;
  logic             hit_drops;
  logic             hit_scalar;
  logic             hit_vector;
  logic             hit_local;
  logic             start_ok;
  logic [31:0]      local_data;
  logic             debug_finish;
  logic [1:0]       debug_resp;
  logic [3:0][15:0] drop_count;
  logic [3:0][15:0] error_count;
  logic             arready;
  logic             awready;
  logic             wready;
  logic             rvalid;
  logic             bvalid;

  // Decode the address
  assign hit_id     = address == 18'h00000;
  assign hit_status = address == 18'h00004;
  assign hit_drops  = address[17:4] == 14'h0001 && address[1:0] == 2'b00;
  assign hit_scalar = address[17:12] == 6'b000001 && address[1:0] == 2'b00;
  assign hit_vector = address[17] && address[1:0] == 2'b00;
  assign hit_local  = hit_id || hit_status || hit_drops;

  assign debug_vector = address[17];
  assign debug_simd   = address[17] ? address[16:15] : address[11:10];
  assign debug_offset = address[14:2];
  assign debug_write  = write_access;

  // Check the core domain at the start
  assign start_ok = core_up && simd_active[debug_simd];

  // Select the local register
  always_comb begin
    if (hit_id) begin
      local_data = Id;
    end else if (hit_status) begin
      local_data = {24'h0, simd_active, 3'b000, core_up};
    end else begin
      local_data = {error_count[address[3:2]], drop_count[address[3:2]]};
    end
  end

  // Finish a debug access
  // A core reset while the access waits ends it with SLVERR.
  assign debug_finish = !core_up || (state == DebugRequest && bridge_ack);
  assign debug_resp   = (!core_up || bridge_err) ? SlvErr : Okay;

  // Hold the handshake outputs low while ctl_clk is stopped
  // The stop mark comes from clk registers. Where it changes at an edge that the master samples
  // next, these registers are low on both sides of that edge, or the outputs are not defined yet,
  // so the timing constraints give its paths to the outputs two clk cycles.
  assign axi_arready = arready && !stopped;
  assign axi_awready = awready && !stopped;
  assign axi_wready  = wready && !stopped;
  assign axi_rvalid  = rvalid && !stopped;
  assign axi_bvalid  = bvalid && !stopped;

  // Serve one access at a time
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      state     <= Idle;
      arready   <= 1'b0;
      awready   <= 1'b0;
      wready    <= 1'b0;
      rvalid    <= 1'b0;
      bvalid    <= 1'b0;
      debug_req <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (axi_arvalid) begin
            state   <= ReadAccept;
            arready <= 1'b1;
          end else if (axi_awvalid && axi_wvalid) begin
            state   <= WriteAccept;
            awready <= 1'b1;
            wready  <= 1'b1;
          end
        end
        ReadAccept: begin
          arready <= 1'b0;
          if ((hit_scalar || hit_vector) && start_ok) begin
            state <= DebugWait;
          end else begin
            state  <= ReadResponse;
            rvalid <= 1'b1;
          end
        end
        WriteAccept: begin
          awready <= 1'b0;
          wready  <= 1'b0;
          if ((hit_scalar || hit_vector) && full_strobe && start_ok) begin
            state <= DebugWait;
          end else begin
            state  <= WriteResponse;
            bvalid <= 1'b1;
          end
        end
        DebugWait: begin
          if (debug_finish) begin
            state  <= write_access ? WriteResponse : ReadResponse;
            rvalid <= !write_access;
            bvalid <= write_access;
          end else if (bridge_idle) begin
            state     <= DebugRequest;
            debug_req <= 1'b1;
          end
        end
        DebugRequest: begin
          if (debug_finish) begin
            state     <= write_access ? WriteResponse : ReadResponse;
            rvalid    <= !write_access;
            bvalid    <= write_access;
            debug_req <= 1'b0;
          end
        end
        ReadResponse: begin
          if (axi_rready) begin
            state  <= Idle;
            rvalid <= 1'b0;
          end
        end
        default: begin
          if (axi_bready) begin
            state  <= Idle;
            bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the access
  always_ff @(posedge ctl_clk) begin
    if (state == Idle) begin
      write_access <= !axi_arvalid;
      address      <= axi_arvalid ? axi_araddr : axi_awaddr;
      debug_wdata  <= axi_wdata;
      full_strobe  <= axi_wstrb == 4'hF;
    end
  end

  // Form the read response
  always_ff @(posedge ctl_clk) begin
    case (state)
      ReadAccept: begin
        if (hit_local) begin
          axi_rresp <= Okay;
          axi_rdata <= local_data;
        end else begin
          axi_rresp <= (hit_scalar || hit_vector) ? SlvErr : DecErr;
          axi_rdata <= 32'h0;
        end
      end
      DebugWait, DebugRequest: begin
        if (debug_finish) begin
          axi_rresp <= debug_resp;
          axi_rdata <= (debug_resp == Okay) ? bridge_rdata : 32'h0;
        end
      end
      default: begin
      end
    endcase
  end

  // Form the write response
  always_ff @(posedge ctl_clk) begin
    case (state)
      WriteAccept: begin
        axi_bresp <= (hit_local || hit_scalar || hit_vector) ? SlvErr : DecErr;
      end
      DebugWait, DebugRequest: begin
        if (debug_finish) begin
          axi_bresp <= debug_resp;
        end
      end
      default: begin
      end
    endcase
  end

  // Count drops and result errors
  // Each ctl_clk edge adds the pulses of the two clk cycles before it.
  for (genvar s = 0; s < 4; s++) begin : g_drops
    always_ff @(posedge ctl_clk) begin
      if (!core_up) begin
        drop_count[s]  <= 16'h0;
        error_count[s] <= 16'h0;
      end else begin
        drop_count[s]  <= saturate(drop_count[s], drop_events[s]);
        error_count[s] <= saturate(error_count[s], error_events[s]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {16'h0, events[0]} + {16'h0, events[1]};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
