// Memory and LDS link stage

module link_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Memory link
  input  logic              mem_ret_valid,
  output logic              mem_ret_ready,
  input  logic [1:0]        mem_ret_simd,
  input  logic [6:0]        mem_ret_reg,
  input  logic [1:0]        mem_ret_quarter,
  input  logic [15:0]       mem_ret_mask,
  input  logic [511:0]      mem_ret_data,
  output logic              mem_st_valid,
  input  logic              mem_st_ready,
  output logic [1:0]        mem_st_simd,
  output logic [7:0]        mem_st_tag,
  output logic [1:0]        mem_st_quarter,
  output logic [15:0]       mem_st_mask,
  output logic [511:0]      mem_st_data,

  // LDS link
  input  logic              lds_ret_valid,
  output logic              lds_ret_ready,
  input  logic [1:0]        lds_ret_simd,
  input  logic [6:0]        lds_ret_reg,
  input  logic [1:0]        lds_ret_quarter,
  input  logic [15:0]       lds_ret_mask,
  input  logic [511:0]      lds_ret_data,
  output logic              lds_st_valid,
  input  logic              lds_st_ready,
  output logic [1:0]        lds_st_simd,
  output logic [7:0]        lds_st_tag,
  output logic [1:0]        lds_st_quarter,
  output logic [15:0]       lds_st_mask,
  output logic [511:0]      lds_st_data,

  // Row return buses, north (SIMD 0 and 1) and south (SIMD 2 and 3)
  output logic [1:0]        bus_valid,
  output logic [1:0][1:0]   bus_simd,
  output logic [1:0][6:0]   bus_reg,
  output logic [1:0][1:0]   bus_quarter,
  output logic [1:0][15:0]  bus_mask,
  output logic [1:0][511:0] bus_data,
  input  logic [3:0]        bus_ready,

  // Partition store ports
  input  logic [3:0]        st_valid,
  input  logic [3:0][7:0]   st_tag,
  input  logic [3:0][1:0]   st_quarter,
  input  logic [3:0]        st_link,
  input  logic [3:0][15:0]  st_mask,
  input  logic [3:0][511:0] st_data,
  output logic [3:0]        st_ready
);

  localparam int ReturnBits = 539;
  localparam int StoreBits  = 540;

  // Index 0 is the memory link, 1 the LDS link
  logic                       reset_stage;
  logic                       reset_hold;
  logic                       reset_n;
  logic [1:0]                 link_ret_valid;
  logic [1:0][ReturnBits-1:0] link_ret_word;
  logic [1:0]                 link_st_ready;
  logic [1:0]                 held_valid;
  logic [1:0][ReturnBits-1:0] held_word;
  logic [1:0]                 held_take;
  logic [1:0]                 held_leave;
  logic [1:0]                 held_row;
  logic [1:0]                 ret_ready;
  logic [3:0]                 ready_seen;
  logic [3:0]                 offered;
  logic [1:0]                 bus_fresh;
  logic [1:0]                 bus_leave;
  logic [1:0]                 bus_load;
  logic [1:0]                 bus_pick;
  logic [1:0]                 turn;
  logic [1:0][ReturnBits-1:0] bus_word;
  logic [1:0][1:0]            want;
  logic [3:0]                 store_seen;
  logic [3:0]                 store_seen_link;
  logic [3:0]                 store_waiting;
  logic [3:0]                 transfer;
  logic [3:0]                 transferred;
  logic [1:0][3:0]            offer;
  logic [1:0]                 grant_valid;
  logic [1:0][1:0]            grant_simd;
  logic [1:0]                 grant_valid_next;
  logic [1:0][1:0]            grant_simd_next;
  logic [1:0]                 push;
  logic [1:0][StoreBits-1:0]  push_word;
  logic [1:0]                 head_valid;
  logic [1:0][StoreBits-1:0]  head_word;
  logic [1:0]                 tail_valid;
  logic [1:0][StoreBits-1:0]  tail_word;
  logic [1:0]                 depart;
  logic [1:0]                 tail_valid_next;
  logic [3:0]                 st_ready_next;
  logic [1:0]                 held_clock;
  logic [1:0]                 bus_clock;
  logic [1:0]                 head_load;
  logic [1:0]                 head_clock;
  logic [1:0]                 tail_load;
  logic [1:0]                 tail_clock;

  // Stage the core reset beside the links
  // The links sit at the far side of the die from the top's reset stages, whose output must also
  // reach the four partitions early in the cycle, so the links stage the reset port themselves,
  // with the same two registers. The stages hold the inverted reset, so that synthesis does not
  // merge them with the top's own stages.
  always_ff @(posedge clk) begin
    reset_stage <= !rst_n;
    reset_hold  <= reset_stage;
  end

  assign reset_n = !reset_hold;

  // Gather the two links
  assign link_ret_valid   = {lds_ret_valid, mem_ret_valid};
  assign link_ret_word[0] = {mem_ret_simd, mem_ret_reg, mem_ret_quarter, mem_ret_mask,
                             mem_ret_data};
  assign link_ret_word[1] = {lds_ret_simd, lds_ret_reg, lds_ret_quarter, lds_ret_mask,
                             lds_ret_data};
  assign link_st_ready    = {lds_st_ready, mem_st_ready};
  assign mem_ret_ready    = ret_ready[0];
  assign lds_ret_ready    = ret_ready[1];

  assign {mem_st_simd, mem_st_tag, mem_st_quarter, mem_st_mask, mem_st_data} = head_word[0];
  assign {lds_st_simd, lds_st_tag, lds_st_quarter, lds_st_mask, lds_st_data} = head_word[1];
  assign mem_st_valid = head_valid[0];
  assign lds_st_valid = head_valid[1];

  // Return registers
  // Ready is registered, so a return register takes a quarter only while it is empty.
  for (genvar l = 0; l < 2; l++) begin : g_return
    assign held_take[l] = link_ret_valid[l] && ret_ready[l];
    assign held_row[l]  = held_word[l][ReturnBits-1];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held_valid[l] <= 1'b0;
        ret_ready[l]  <= 1'b0;
      end else begin
        held_valid[l] <= held_take[l] || (held_valid[l] && !held_leave[l]);
        ret_ready[l]  <= !held_take[l] && !(held_valid[l] && !held_leave[l]);
      end
    end

    // Gate the clock of the return register
    // The wide registers of the link stage load through clock gates, so that each enable ends at
    // one gate instead of fanning out to 540 multiplexers across the strip.
    clock_gate u_held_gate (
      .clk        (clk),
      .enable     (held_take[l]),
      .test_enable(scan_en),
      .gated_clk  (held_clock[l])
    );

    always_ff @(posedge held_clock[l]) begin
      held_word[l] <= link_ret_word[l];
    end
  end

  // Register the partitions' ready
  // A partition's ret_ready reaches the top through the relay of its row partner, too late for
  // the row bus logic, so the bus works on the value of the last cycle. That value tells exactly
  // whether a quarter offered in the last cycle was taken. A partition's ready falls only when
  // it takes a quarter, so a seen ready with no quarter offered to that partition in the last
  // cycle also tells that the quarter on the bus is taken now.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 4'b0;
      offered    <= 4'b0;
      bus_fresh  <= 2'b0;
    end else begin
      ready_seen <= bus_ready;
      for (int s = 0; s < 4; s++) begin
        offered[s] <= bus_valid[s / 2] && bus_simd[s / 2][0] == 1'(s % 2);
      end
      bus_fresh <= bus_load;
    end
  end

  // Row return buses
  // A quarter stays on its bus until the top has seen it taken. It is then offered for one cycle
  // more, in which its partition is no longer ready and the row partner does not match it.
  for (genvar r = 0; r < 2; r++) begin : g_row
    // Alternate between the links
    assign want[r][0]   = held_valid[0] && held_row[0] == r[0];
    assign want[r][1]   = held_valid[1] && held_row[1] == r[0];
    assign bus_pick[r]  = want[r][1] && (!want[r][0] || turn[r]);
    assign bus_leave[r] = bus_valid[r] && ready_seen[{r[0], bus_simd[r][0]}]
                       && !(bus_fresh[r] && offered[{r[0], bus_simd[r][0]}]);
    assign bus_load[r]  = (!bus_valid[r] || bus_leave[r]) && (want[r][0] || want[r][1]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bus_valid[r] <= 1'b0;
        turn[r]      <= 1'b0;
      end else begin
        bus_valid[r] <= bus_load[r] || (bus_valid[r] && !bus_leave[r]);
        if (bus_load[r]) begin
          turn[r] <= !bus_pick[r];
        end
      end
    end

    // Hold the quarter until its partition takes it
    clock_gate u_bus_gate (
      .clk        (clk),
      .enable     (bus_load[r]),
      .test_enable(scan_en),
      .gated_clk  (bus_clock[r])
    );

    always_ff @(posedge bus_clock[r]) begin
      bus_word[r] <= held_word[bus_pick[r]];
    end

    assign {bus_simd[r], bus_reg[r], bus_quarter[r], bus_mask[r], bus_data[r]} = bus_word[r];
  end

  assign held_leave[0] = bus_load[held_row[0]] && !bus_pick[held_row[0]];
  assign held_leave[1] = bus_load[held_row[1]] && bus_pick[held_row[1]];

  // Register the partitions' store valid
  // A partition's st_valid reaches the top through the relay of its row partner, too late for the
  // arbiters, so they work on the value of the last cycle. A store port holds its quarter until
  // the transfer, so a seen valid with no transfer at the last edge means a quarter is there now.
  // Ready goes only to such a port, so every transfer is known in its own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_seen  <= 4'b0;
      transferred <= 4'b0;
    end else begin
      store_seen  <= st_valid;
      transferred <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    store_seen_link <= st_link;
  end

  assign store_waiting = store_seen & ~transferred;
  assign transfer      = store_waiting & st_ready;

  for (genvar l = 0; l < 2; l++) begin : g_store
    // Offer the SIMDs storing to this link
    for (genvar s = 0; s < 4; s++) begin : g_offer
      assign offer[l][s] = store_waiting[s] && store_seen_link[s] == l[0] && !transfer[s];
    end

    // Keep the choice until its transfer
    // A SIMD that transfers at this edge is left out of the next choice, because its store
    // port is seen to hold the quarter just taken for one cycle more.
    assign push[l]             = grant_valid[l] && transfer[grant_simd[l]];
    assign grant_valid_next[l] = (grant_valid[l] && !push[l]) || offer[l] != 4'b0;
    assign grant_simd_next[l]  = (grant_valid[l] && !push[l])
                               ? grant_simd[l]
                               : next_simd(offer[l], grant_simd[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grant_valid[l] <= 1'b0;
        grant_simd[l]  <= 2'd0;
      end else begin
        grant_valid[l] <= grant_valid_next[l];
        grant_simd[l]  <= grant_simd_next[l];
      end
    end

    assign push_word[l] = {grant_simd[l], st_tag[grant_simd[l]], st_quarter[grant_simd[l]],
                           st_mask[grant_simd[l]], st_data[grant_simd[l]]};

    // Two-entry output buffer
    // The head drives the link, and the tail takes a quarter while the head waits.
    assign depart[l]          = head_valid[l] && link_st_ready[l];
    assign tail_valid_next[l] = tail_valid[l] ? (!depart[l] || push[l])
                                              : (push[l] && head_valid[l] && !depart[l]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[l] <= 1'b0;
        tail_valid[l] <= 1'b0;
      end else begin
        if (head_load[l]) begin
          head_valid[l] <= tail_valid[l] || push[l];
        end
        tail_valid[l] <= tail_valid_next[l];
      end
    end

    // Gate the clocks of the buffer entries
    assign head_load[l] = !head_valid[l] || depart[l];
    assign tail_load[l] = push[l] && (tail_valid[l] || (head_valid[l] && !depart[l]));

    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load[l]),
      .test_enable(scan_en),
      .gated_clk  (head_clock[l])
    );

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_load[l]),
      .test_enable(scan_en),
      .gated_clk  (tail_clock[l])
    );

    always_ff @(posedge head_clock[l]) begin
      head_word[l] <= tail_valid[l] ? tail_word[l] : push_word[l];
    end

    always_ff @(posedge tail_clock[l]) begin
      tail_word[l] <= push_word[l];
    end
  end

  // Register the store ready of each SIMD
  // A SIMD is ready when a link has chosen it and that link's buffer will have a free entry.
  for (genvar s = 0; s < 4; s++) begin : g_ready
    assign st_ready_next[s] =
        (grant_valid_next[0] && grant_simd_next[0] == 2'(s) && !tail_valid_next[0])
     || (grant_valid_next[1] && grant_simd_next[1] == 2'(s) && !tail_valid_next[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_ready <= 4'b0;
    end else begin
      st_ready <= st_ready_next;
    end
  end

  // Pick the next SIMD after the last one
  function automatic logic [1:0] next_simd(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] pick;
    logic [1:0] candidate;
    pick = last;
    for (int k = 4; k >= 1; k--) begin
      candidate = last + k[1:0];
      if (request[candidate]) begin
        pick = candidate;
      end
    end
    return pick;
  endfunction

endmodule
