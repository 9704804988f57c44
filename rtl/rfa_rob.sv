// Lookup reorder buffer

module rfa_rob #(
    parameter logic [1:0] LANE = 2'd0
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         port_enable,
    input  logic         scan_en,

    input  logic         alloc_request,
    input  logic         alloc,
    input  logic [39:0]  alloc_address,
    input  logic         alloc_mark,
    output logic [3:0]   alloc_slot,
    output logic         alloc_free,

    input  logic [15:0]  result_valid,
    input  logic [31:0]  result_lane,
    input  logic [63:0]  result_slot,
    input  logic [15:0]  result_hit,

    input  logic         mark,
    output logic         flush_pending,

    output logic         inval_valid,
    input  logic         inval_ready,
    output logic [39:0]  inval_address,
    output logic         inval_taken
);

    logic [15:0] slot_valid;
    logic [15:0] slot_done;
    logic [15:0] slot_hit;
    logic [15:0] slot_mark;
    logic [39:0] slot_address [16];
    logic [15:0] slot_clock;
    logic [15:0] slot_write;

    logic [15:0] head_select;
    logic [3:0]  tail;
    logic [4:0]  count;

    logic        out_valid;
    logic        out_mark;
    logic [39:0] out_address;

    logic [15:0] result_write;
    logic [15:0] result_set;

    logic        head_done;
    logic        head_hit;
    logic        head_mark;
    logic [39:0] head_address;
    logic        out_free;
    logic        retire;
    logic        load_out;

    // Allocate at the tail
    assign alloc_slot = tail;
    assign alloc_free = ~count[4];

    // Decode bank results for this lane
    always_comb begin
        result_write = '0;
        result_set = '0;
        for (int bank = 0; bank < 16; bank++) begin
            if (result_valid[bank] && result_lane[2*bank +: 2] == LANE) begin
                result_write[result_slot[4*bank +: 4]] = 1'b1;
                if (result_hit[bank]) begin
                    result_set[result_slot[4*bank +: 4]] = 1'b1;
                end
            end
        end
    end

    // Select the head slot
    // The head pointer is one-hot because a binary pointer would drive the
    // select of all 40 address bits of every slot from four flops.
    assign head_done = |(head_select & slot_valid & slot_done);
    assign head_hit = |(head_select & slot_hit);
    assign head_mark = |(head_select & slot_mark);

    always_comb begin
        head_address = '0;
        for (int slot = 0; slot < 16; slot++) begin
            head_address = head_address | ({40{head_select[slot]}} & slot_address[slot]);
        end
    end

    // Retire the head in order
    assign inval_valid = out_valid & port_enable;
    assign inval_taken = inval_valid & inval_ready;
    assign out_free = ~out_valid | inval_ready;
    assign load_out = head_done & head_hit & out_free;
    assign retire = head_done & (~head_hit | out_free);
    assign inval_address = out_address;

    // Advance pointers and count
    always_ff @(posedge clk) begin
        if (core_reset) begin
            head_select <= 16'h0001;
            tail <= '0;
            count <= '0;
        end else begin
            if (retire) begin
                head_select <= {head_select[14:0], head_select[15]};
            end
            tail <= tail + {3'b000, alloc};
            count <= count + {4'b0000, alloc} - {4'b0000, retire};
        end
    end

    // Update slot state
    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_valid <= '0;
        end else begin
            for (int slot = 0; slot < 16; slot++) begin
                if (alloc && tail == slot[3:0]) begin
                    slot_valid[slot] <= 1'b1;
                end else if (retire && head_select[slot]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (alloc && tail == slot[3:0]) begin
                slot_done[slot] <= 1'b0;
            end else if (result_write[slot]) begin
                slot_done[slot] <= 1'b1;
                slot_hit[slot] <= result_set[slot];
            end
            if (mark) begin
                slot_mark[slot] <= 1'b1;
            end else if (alloc && tail == slot[3:0]) begin
                slot_mark[slot] <= alloc_mark;
            end
        end
    end

    // Store slot addresses on gated clocks
    // The tail slot is written in every cycle that a lookup waits at the
    // hash stage, so the gate enable does not depend on the bank grant.
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        assign slot_write[slot] = alloc_request & alloc_free & (tail == slot);

        rfa_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clock[slot])
        );

        logic [39:0] stored_address;

        always_ff @(posedge slot_clock[slot]) begin
            stored_address <= alloc_address;
        end

        assign slot_address[slot] = stored_address;
    end

    // Hold the invalidation until taken
    always_ff @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
        end else if (load_out) begin
            out_valid <= 1'b1;
        end else if (inval_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            out_address <= head_address;
        end
        if (mark) begin
            out_mark <= 1'b1;
        end else if (load_out) begin
            out_mark <= head_mark;
        end
    end

    // Flag marked lookups still to leave
    assign flush_pending = (|(slot_valid & slot_mark)) | (out_valid & out_mark);

endmodule
