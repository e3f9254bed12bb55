// Debug bridge

module debug_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ctl_phase,

  // Request from the control domain
  input  logic             debug_req,
  input  logic             debug_vector,
  input  logic             debug_write,
  input  logic [1:0]       debug_simd,
  input  logic [12:0]      debug_offset,
  input  logic [31:0]      debug_wdata,
  output logic             bridge_idle,
  output logic             bridge_ack,
  output logic             bridge_err,
  output logic [31:0]      bridge_rdata,

  // Scalar memory access
  output logic             scalar_req,
  output logic [1:0]       scalar_simd,
  output logic [7:0]       scalar_index,
  output logic             scalar_write,
  output logic [31:0]      scalar_wdata,
  input  logic             scalar_grant,
  input  logic [3:0][31:0] scalar_rdata,

  // Vector access on the partitions
  output logic [3:0]       dbg_req,
  output logic             dbg_write,
  output logic [6:0]       dbg_reg,
  output logic [5:0]       dbg_lane,
  output logic [31:0]      dbg_wdata,
  input  logic [3:0]       dbg_ack,
  input  logic [3:0]       dbg_err,
  input  logic [3:0][31:0] dbg_rdata
);

  typedef enum logic [2:0] {
    Idle,
    ScalarWait,
    ScalarRead,
    VectorWait,
    Done
  } state_t;

  state_t      state;
  logic [1:0]  target;
  logic        write;
  logic [12:0] offset;
  logic [31:0] wdata;
  logic [8:0]  wait_count;

  // Step the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= Idle;
      dbg_req <= 4'b0;
    end else begin
      case (state)
        Idle: begin
          if (debug_req) begin
            if (debug_vector) begin
              state               <= VectorWait;
              dbg_req[debug_simd] <= 1'b1;
            end else begin
              state <= ScalarWait;
            end
          end
        end
        ScalarWait: begin
          if (scalar_grant) begin
            state <= ScalarRead;
          end else if (wait_count == 9'd511) begin
            state <= Done;
          end
        end
        ScalarRead: begin
          state <= Done;
        end
        VectorWait: begin
          if (dbg_ack[target]) begin
            state   <= Done;
            dbg_req <= 4'b0;
          end
        end
        default: begin
          if (!debug_req) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // Hold the request fields
  // The bridge keeps its own copy, so a vector write still in progress when the control domain
  // is reset completes with the fields it started with.
  always_ff @(posedge clk) begin
    if (state == Idle) begin
      target <= debug_simd;
      write  <= debug_write;
      offset <= debug_offset;
      wdata  <= debug_wdata;
    end
  end

  // Count the scalar wait
  always_ff @(posedge clk) begin
    if (state == ScalarWait) begin
      wait_count <= wait_count + 9'd1;
    end else begin
      wait_count <= 9'd0;
    end
  end

  // Capture the response
  always_ff @(posedge clk) begin
    case (state)
      ScalarWait: begin
        bridge_err <= 1'b1;
      end
      ScalarRead: begin
        bridge_err   <= 1'b0;
        bridge_rdata <= scalar_rdata[target];
      end
      VectorWait: begin
        bridge_err   <= dbg_err[target];
        bridge_rdata <= dbg_rdata[target];
      end
      default: begin
      end
    endcase
  end

  // Report the state between ctl_clk edges
  // The control domain samples these at its edges, so they load only at the other clk edges.
  // Error and data are loaded before Done and held in it.
  always_ff @(posedge clk) begin
    if (!ctl_phase) begin
      bridge_idle <= state == Idle;
      bridge_ack  <= state == Done;
    end
  end

  assign scalar_req   = state == ScalarWait;
  assign scalar_simd  = target;
  assign scalar_index = offset[7:0];
  assign scalar_write = write;
  assign scalar_wdata = wdata;

  assign dbg_write = write;
  assign dbg_reg   = offset[12:6];
  assign dbg_lane  = offset[5:0];
  assign dbg_wdata = wdata;

endmodule
