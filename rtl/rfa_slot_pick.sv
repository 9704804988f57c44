// Round-robin slot pick

module rfa_slot_pick (
    input  logic [31:0] request,
    input  logic [4:0]  last,
    output logic        found,
    output logic [4:0]  slot
);

    logic [31:0] above;
    logic [63:0] ranked;
    logic [31:0] any_1;
    logic [31:0] index_1;
    logic [15:0] any_2;
    logic [1:0]  index_2 [16];
    logic [7:0]  any_3;
    logic [2:0]  index_3 [8];
    logic [3:0]  any_4;
    logic [3:0]  index_4 [4];
    logic [1:0]  any_5;
    logic [4:0]  index_5 [2];

    // Rank requests above the last pick first
    assign above = request & (32'hFFFF_FFFE << last);
    assign ranked = {request, above};

    // Find the lowest ranked request in a balanced tree
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            any_1[i] = ranked[2 * i] | ranked[2 * i + 1];
            index_1[i] = ~ranked[2 * i];
        end
        for (int i = 0; i < 16; i++) begin
            any_2[i] = any_1[2 * i] | any_1[2 * i + 1];
            index_2[i] = any_1[2 * i] ? {1'b0, index_1[2 * i]} : {1'b1, index_1[2 * i + 1]};
        end
        for (int i = 0; i < 8; i++) begin
            any_3[i] = any_2[2 * i] | any_2[2 * i + 1];
            index_3[i] = any_2[2 * i] ? {1'b0, index_2[2 * i]} : {1'b1, index_2[2 * i + 1]};
        end
        for (int i = 0; i < 4; i++) begin
            any_4[i] = any_3[2 * i] | any_3[2 * i + 1];
            index_4[i] = any_3[2 * i] ? {1'b0, index_3[2 * i]} : {1'b1, index_3[2 * i + 1]};
        end
        for (int i = 0; i < 2; i++) begin
            any_5[i] = any_4[2 * i] | any_4[2 * i + 1];
            index_5[i] = any_4[2 * i] ? {1'b0, index_4[2 * i]} : {1'b1, index_4[2 * i + 1]};
        end
    end

    // Both halves hold the same slot numbers
    assign found = any_5[0] | any_5[1];
    assign slot = any_5[0] ? index_5[0] : index_5[1];

endmodule
