// Store descriptor queue and store data register

module store_port (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,
    input  logic [1:0]        phase,

    input  logic              push,
    input  logic [6:0]        push_reg,
    input  logic [63:0]       push_mask,
    input  logic [7:0]        push_tag,
    input  logic              push_link,
    input  logic              ripe,
    output logic              full,

    output logic [3:0]        read_request,
    input  logic [3:0]        read_grant,
    input  logic [3:0][511:0] bank_data,
    output logic [6:0]        store_reg,

    output logic              st_valid,
    output logic [7:0]        st_tag,
    output logic [1:0]        st_quarter,
    output logic              st_link,
    output logic [15:0]       st_mask,
    output logic [511:0]      st_data,
    input  logic              st_ready,

    output logic              iss_st_done,
    output logic              slot_wait
);

    logic [3:0][6:0]  entry_reg;
    logic [3:0][63:0] entry_mask;
    logic [3:0][7:0]  entry_tag;
    logic [3:0]       entry_link;
    logic [1:0]       head;
    logic [1:0]       tail;
    logic [2:0]       count;
    logic [2:0]       ripe_count;
    logic [1:0]       quarter;
    logic             capture;
    logic             handshake;
    logic             last;
    logic             waiting;
    logic [3:0]       bank_hot;
    logic [3:0]       bank_select;
    logic [2:0]       wait_count;
    logic [63:0]      head_mask;

    logic [511:0]     data_next;
    logic             data_clock_west;
    logic             data_clock_east;
    logic [4:0][511:0] chain;
    logic [255:0]     data_west;
    logic [255:0]     data_east;

    // Write the descriptor queue
    always_ff @(posedge clk) begin
        if (push) begin
            entry_reg[tail] <= push_reg;
            entry_mask[tail] <= push_mask;
            entry_tag[tail] <= push_tag;
            entry_link[tail] <= push_link;
        end
    end

    assign full = count[2];
    assign handshake = st_valid & st_ready;
    assign last = handshake & (quarter == 2'd3);

    // Advance the queue and the quarter
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            ripe_count <= 3'd0;
            quarter <= 2'd0;
            capture <= 1'b0;
            st_valid <= 1'b0;
            iss_st_done <= 1'b0;
        end else begin
            head <= head + {1'b0, last};
            tail <= tail + {1'b0, push};
            count <= count + {2'b00, push} - {2'b00, last};
            ripe_count <= ripe_count + {2'b00, ripe} - {2'b00, last};
            quarter <= quarter + {1'b0, handshake};
            capture <= |read_grant;
            st_valid <= capture | (st_valid & ~st_ready);
            iss_st_done <= last;
        end
    end

    // Request a read slot
    // A descriptor becomes readable four windows after its store, when every earlier write to
    // its data register is in the bank.
    for (genvar q = 0; q < 4; q++) begin : g_bank
        assign bank_hot[q] = quarter == 2'(q);
    end

    assign waiting = (ripe_count != 3'd0) & ~st_valid & ~capture;
    assign read_request = {4{waiting}} & bank_hot;
    assign store_reg = entry_reg[head];

    // Load the store data register
    always_ff @(posedge clk) begin
        bank_select <= read_grant;
    end

    assign head_mask = entry_mask[head];

    always_ff @(posedge clk) begin
        if (capture) begin
            st_tag <= entry_tag[head];
            st_link <= entry_link[head];
            st_mask <= head_mask[16*quarter +: 16];
            st_quarter <= quarter;
        end
    end

    // Chain the read data from bank 3 to bank 0
    // Each stage is kept apart through synthesis and placed beside its bank.
    for (genvar q = 3; q >= 0; q--) begin : g_chain
        select_chain #(
            .LANES     (16),
            .LANE_BITS (32),
            .FIRST     (q == 3)
        ) u_chain (
            .chain_in  (chain[3 - q]),
            .select    ({16{bank_select[q]}}),
            .data      (bank_data[q]),
            .chain_out (chain[4 - q])
        );
    end

    assign chain[0] = '0;
    assign data_next = chain[4];

    clock_gate u_gate_west (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (data_clock_west)
    );

    clock_gate u_gate_east (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (data_clock_east)
    );

    always_ff @(posedge data_clock_west) begin
        data_west <= data_next[255:0];
    end

    always_ff @(posedge data_clock_east) begin
        data_east <= data_next[511:256];
    end

    assign st_data = {data_east, data_west};

    // Count windows without a slot
    always_ff @(posedge clk) begin
        if (!waiting) begin
            wait_count <= 3'd0;
        end else if ((phase == 2'd0) & ~wait_count[2]) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    assign slot_wait = wait_count[2];

endmodule
