// Filter bank array

module rfa_bank_array #(
    parameter int BANK_QUEUE_DEPTH = 2
) (
    input  logic          clk,
    input  logic          core_reset,
    input  logic          scan_en,

    input  logic [5:0]    req_valid,
    input  logic [23:0]   req_bank,
    input  logic [41:0]   req_index,
    input  logic [143:0]  req_bits,
    // Slots of the notice lanes and epochs of the lookup lanes are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]   req_slot,
    input  logic [5:0]    req_epoch,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]    req_grant,

    input  logic          lookup_epoch,
    input  logic          lookup_all_hit,
    output logic [15:0]   result_valid,
    output logic [31:0]   result_lane,
    output logic [63:0]   result_slot,
    output logic [15:0]   result_hit,

    output logic [1:0]    insert_busy,
    input  logic          sweep_start,
    input  logic          sweep_both,
    input  logic          sweep_epoch,
    output logic          sweep_busy
);

    // Payload layout: {lane, slot, bits, index}
    localparam int PAYLOAD_WIDTH = 37;

    logic [95:0]                  select_first;
    logic [95:0]                  select_second;
    logic [15:0]                  push_first;
    logic [15:0]                  push_second;
    logic [15:0]                  free_one;
    logic [15:0]                  free_two;
    logic [6*PAYLOAD_WIDTH-1:0]   request_payload;
    logic [15:0]                  sweep_active;
    logic [31:0]                  insert_pending;

    // Allocate
    rfa_allocator u_allocator (
        .clk                (clk),
        .core_reset         (core_reset),
        .req_valid          (req_valid),
        .req_bank           (req_bank),
        .req_grant          (req_grant),
        .bank_free_one      (free_one),
        .bank_free_two      (free_two),
        .bank_select_first  (select_first),
        .bank_select_second (select_second),
        .bank_push_first    (push_first),
        .bank_push_second   (push_second)
    );

    // Pack the requests
    // Lookup lanes carry their lane number and slot. Notice lanes leave both zero.
    for (genvar r = 0; r < 6; r++) begin : gen_request
        if (r < 4) begin : gen_lookup
            assign request_payload[PAYLOAD_WIDTH*r +: PAYLOAD_WIDTH] = {2'(r), req_slot[4*r +: 4], req_bits[24*r +: 24], req_index[7*r +: 7]};
        end else begin : gen_notice
            assign request_payload[PAYLOAD_WIDTH*r +: PAYLOAD_WIDTH] = {6'd0, req_bits[24*r +: 24], req_index[7*r +: 7]};
        end
    end

    // Build the banks
    for (genvar b = 0; b < 16; b++) begin : gen_bank
        logic [5:0]               first_select;
        logic [5:0]               second_select;
        logic                     first_insert;
        logic                     first_epoch;
        logic [PAYLOAD_WIDTH-1:0] first_payload;
        logic                     second_insert;
        logic                     second_epoch;
        logic [PAYLOAD_WIDTH-1:0] second_payload;
        logic                     pop;
        logic                     head_valid;
        logic                     head_insert;
        logic                     head_epoch;
        logic [PAYLOAD_WIDTH-1:0] head_payload;
        logic                     next_head_valid;
        logic                     next_head_insert;

        // Select the requests for this bank
        assign first_select = select_first[6*b +: 6];
        assign second_select = select_second[6*b +: 6];
        assign first_insert = |first_select[5:4];
        assign second_insert = |second_select[5:4];
        assign first_epoch = |(first_select[5:4] & req_epoch[5:4]);
        assign second_epoch = |(second_select[5:4] & req_epoch[5:4]);

        always_comb begin
            first_payload = '0;
            second_payload = '0;
            for (int r = 0; r < 6; r++) begin
                first_payload = first_payload | ({PAYLOAD_WIDTH{first_select[r]}} & request_payload[PAYLOAD_WIDTH*r +: PAYLOAD_WIDTH]);
                second_payload = second_payload | ({PAYLOAD_WIDTH{second_select[r]}} & request_payload[PAYLOAD_WIDTH*r +: PAYLOAD_WIDTH]);
            end
        end

        rfa_bank_queue #(
            .DEPTH (BANK_QUEUE_DEPTH),
            .WIDTH (PAYLOAD_WIDTH)
        ) u_queue (
            .clk              (clk),
            .core_reset       (core_reset),
            .scan_en          (scan_en),
            .push_first       (push_first[b]),
            .first_insert     (first_insert),
            .first_epoch      (first_epoch),
            .first_payload    (first_payload),
            .push_second      (push_second[b]),
            .second_insert    (second_insert),
            .second_epoch     (second_epoch),
            .second_payload   (second_payload),
            .free_one         (free_one[b]),
            .free_two         (free_two[b]),
            .pop              (pop),
            .head_valid       (head_valid),
            .head_insert      (head_insert),
            .head_epoch       (head_epoch),
            .head_payload     (head_payload),
            .next_head_valid  (next_head_valid),
            .next_head_insert (next_head_insert),
            .insert_pending   (insert_pending[2*b +: 2])
        );

        rfa_bank_ctrl u_ctrl (
            .clk              (clk),
            .core_reset       (core_reset),
            .scan_en          (scan_en),
            .head_valid       (head_valid),
            .head_insert      (head_insert),
            .head_epoch       (head_epoch),
            .head_index       (head_payload[6:0]),
            .head_bits        (head_payload[30:7]),
            .head_slot        (head_payload[34:31]),
            .head_lane        (head_payload[36:35]),
            .next_head_valid  (next_head_valid),
            .next_head_insert (next_head_insert),
            .pop              (pop),
            .lookup_epoch     (lookup_epoch),
            .lookup_all_hit   (lookup_all_hit),
            .sweep_start      (sweep_start),
            .sweep_both       (sweep_both),
            .sweep_epoch      (sweep_epoch),
            .sweep_active     (sweep_active[b]),
            .result_valid     (result_valid[b]),
            .result_lane      (result_lane[2*b +: 2]),
            .result_slot      (result_slot[4*b +: 4]),
            .result_hit       (result_hit[b])
        );
    end

    // Collect bank status
    always_comb begin
        insert_busy = 2'd0;
        for (int b = 0; b < 16; b++) begin
            insert_busy = insert_busy | insert_pending[2*b +: 2];
        end
    end

    assign sweep_busy = |sweep_active;

endmodule
