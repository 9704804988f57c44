// Bank request queue

module rfa_bank_queue #(
    parameter int DEPTH = 2,
    parameter int WIDTH = 37
) (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             scan_en,

    input  logic             push_first,
    input  logic             first_insert,
    input  logic             first_epoch,
    input  logic [WIDTH-1:0] first_payload,
    input  logic             push_second,
    input  logic             second_insert,
    input  logic             second_epoch,
    input  logic [WIDTH-1:0] second_payload,
    output logic             free_one,
    output logic             free_two,

    input  logic             pop,
    output logic             head_valid,
    output logic             head_insert,
    output logic             head_epoch,
    output logic [WIDTH-1:0] head_payload,
    output logic             next_head_valid,
    output logic             next_head_insert,

    output logic [1:0]       insert_pending
);

    // Entry 0 is the head and drives the bank directly, so entries shift toward it
    // instead of using a read pointer and a head multiplexer.
    logic [DEPTH-1:0] valid;
    logic [WIDTH+1:0] entry [DEPTH];
    logic [DEPTH-1:0] insert;
    logic [DEPTH-1:0] epoch;

    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] take_shift;
    logic [DEPTH-1:0] take_first;
    logic [DEPTH-1:0] take_second;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] entry_clock;

    // Shift out the leaving head
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i < DEPTH - 1) begin
                shifted_valid[i] = pop ? valid[i+1] : valid[i];
                take_shift[i] = pop & valid[i+1];
            end else begin
                shifted_valid[i] = pop ? 1'b0 : valid[i];
                take_shift[i] = 1'b0;
            end
        end
    end

    // Place new requests after the remaining entries
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            logic below_one;
            logic below_two;
            below_one = (i == 0) ? 1'b1 : shifted_valid[(i == 0) ? 0 : i - 1];
            below_two = (i <= 1) ? 1'b1 : shifted_valid[(i <= 1) ? 0 : i - 2];
            take_first[i] = push_first & below_one & ~shifted_valid[i];
            if (i == 0) begin
                take_second[i] = 1'b0;
            end else begin
                take_second[i] = push_second & below_two & ~shifted_valid[i-1];
            end
            load[i] = take_shift[i] | take_first[i] | take_second[i];
        end
    end

    // Update valid bits
    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid <= '0;
        end else begin
            valid <= shifted_valid | take_first | take_second;
        end
    end

    // Load entries through their clock gates
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        rfa_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (load[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[i])
        );

        localparam int NEXT = (i < DEPTH - 1) ? i + 1 : i;

        logic [WIDTH+1:0] stored;

        always_ff @(posedge entry_clock[i]) begin
            if (take_shift[i]) begin
                stored <= entry[NEXT];
            end else if (take_first[i]) begin
                stored <= {first_insert, first_epoch, first_payload};
            end else begin
                stored <= {second_insert, second_epoch, second_payload};
            end
        end

        assign entry[i] = stored;
        assign insert[i] = stored[WIDTH+1];
        assign epoch[i] = stored[WIDTH];
    end

    // Report free entries
    // The entry that leaves at this edge counts as free.
    assign free_one = ~valid[DEPTH-1] | pop;

    if (DEPTH >= 2) begin : gen_free_two
        assign free_two = ~valid[DEPTH-2] | (pop & ~valid[DEPTH-1]);
    end else begin : gen_no_free_two
        assign free_two = 1'b0;
    end

    // Present the head
    assign head_valid = valid[0];
    assign head_insert = insert[0];
    assign head_epoch = epoch[0];
    assign head_payload = entry[0][WIDTH-1:0];

    // Predict the next head
    assign next_head_valid = shifted_valid[0] | take_first[0];

    always_comb begin
        if (take_shift[0]) begin
            next_head_insert = insert[(DEPTH > 1) ? 1 : 0];
        end else if (take_first[0]) begin
            next_head_insert = first_insert;
        end else begin
            next_head_insert = insert[0];
        end
    end

    // Flag queued inserts by epoch
    assign insert_pending[0] = |(valid & insert & ~epoch);
    assign insert_pending[1] = |(valid & insert & epoch);

    // Check the allocator against the free entries
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!push_first || free_one);
            assert (!push_second || (free_two && push_first));
        end
    end

endmodule
