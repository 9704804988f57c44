// Bank request allocator

module rfa_allocator (
    input  logic         clk,
    input  logic         core_reset,

    input  logic [5:0]   req_valid,
    input  logic [23:0]  req_bank,
    output logic [5:0]   req_grant,

    input  logic [15:0]  bank_free_one,
    input  logic [15:0]  bank_free_two,
    output logic [95:0]  bank_select_first,
    output logic [95:0]  bank_select_second,
    output logic [15:0]  bank_push_first,
    output logic [15:0]  bank_push_second
);

    logic [5:0]  priority_onehot;
    logic [5:0]  none_ahead;
    logic [5:0]  one_ahead;
    logic [95:0] target;
    logic        advance;

    // Pointer positions at which requester s ranks ahead of requester r
    function automatic logic [5:0] ahead_positions(int r, int s);
        logic [5:0] positions;
        for (int p = 0; p < 6; p++) begin
            positions[p] = ((s - p + 6) % 6) < ((r - p + 6) % 6);
        end
        return positions;
    endfunction

    function automatic logic more_than_one(logic [5:0] bits);
        logic seen;
        logic pair;
        seen = 1'b0;
        pair = 1'b0;
        for (int i = 0; i < 6; i++) begin
            pair = pair | (seen & bits[i]);
            seen = seen | bits[i];
        end
        return pair;
    endfunction

    // Rank each request among those to the same bank
    for (genvar r = 0; r < 6; r++) begin : gen_requester
        logic [3:0] bank;
        logic [5:0] conflict;

        assign bank = req_bank[4*r +: 4];

        for (genvar b = 0; b < 16; b++) begin : gen_target
            assign target[16*r + b] = req_valid[r] & (bank == 4'(b));
        end

        for (genvar s = 0; s < 6; s++) begin : gen_other
            assign conflict[s] = (|(priority_onehot & ahead_positions(r, s))) & req_valid[s] & (req_bank[4*s +: 4] == bank);
        end

        assign none_ahead[r] = ~|conflict;
        assign one_ahead[r] = (|conflict) & ~more_than_one(conflict);

        // Grant up to two per bank
        assign req_grant[r] = req_valid[r] & ((none_ahead[r] & bank_free_one[bank]) | (one_ahead[r] & bank_free_two[bank]));
    end

    // Build queue write ports
    // The push enables use only the request count of a bank, not the ranking, to keep
    // them off the deep part of the allocator.
    for (genvar b = 0; b < 16; b++) begin : gen_bank
        logic [5:0] requests;

        for (genvar r = 0; r < 6; r++) begin : gen_requester
            assign requests[r] = target[16*r + b];
            assign bank_select_first[6*b + r] = target[16*r + b] & none_ahead[r];
            assign bank_select_second[6*b + r] = target[16*r + b] & one_ahead[r];
        end

        assign bank_push_first[b] = (|requests) & bank_free_one[b];
        assign bank_push_second[b] = more_than_one(requests) & bank_free_two[b];
    end

    // Rotate priority
    // The pointer stays on a waiting requester until it is granted, so every requester
    // reaches the top and is then served as soon as its bank has a free entry.
    assign advance = |(priority_onehot & (~req_valid | req_grant));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            priority_onehot <= 6'b000001;
        end else if (advance) begin
            priority_onehot <= {priority_onehot[4:0], priority_onehot[5]};
        end
    end

endmodule
