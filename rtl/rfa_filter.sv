// Bloom filter lane side

module rfa_filter #(
    parameter int BANK_QUEUE_DEPTH = 2
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         port_enable,
    input  logic         scan_en,

    input  logic [39:0]  cfg_seed,
    input  logic         cfg_filter_enable,
    input  logic         cfg_seed_write,

    input  logic [3:0]   l2_lookup_valid,
    output logic [3:0]   l2_lookup_ready,
    input  logic [159:0] l2_lookup_addr,
    output logic [3:0]   l2_inval_valid,
    input  logic [3:0]   l2_inval_ready,
    output logic [159:0] l2_inval_addr,

    input  logic [1:0]   ln_notice_valid,
    output logic [1:0]   ln_notice_ready,
    input  logic [79:0]  ln_notice_addr,

    input  logic         epoch_cmd_valid,
    input  logic         epoch_cmd_op,
    input  logic [7:0]   epoch_cmd_tag,
    output logic         epoch_cmd_ready,
    output logic         epoch_cpl_valid,
    output logic [1:0]   epoch_cpl_op,
    output logic [7:0]   epoch_cpl_tag,
    output logic         epoch_cpl_err,
    input  logic         epoch_cpl_ready,

    output logic [1:0]   event_notice,
    output logic [3:0]   event_lookup,
    output logic [3:0]   event_inval,

    output logic         status_epoch,
    output logic [2:0]   status_state,
    output logic [1:0]   status_all_hit
);

    // Bank array requests
    logic [5:0]   req_valid;
    logic [23:0]  req_bank;
    logic [41:0]  req_index;
    logic [143:0] req_bits;
    logic [23:0]  req_slot;
    logic [5:0]   req_epoch;
    logic [5:0]   req_grant;

    logic [15:0]  result_valid;
    logic [31:0]  result_lane;
    logic [63:0]  result_slot;
    logic [15:0]  result_hit;
    logic [1:0]   insert_busy;

    logic         sweep_start;
    logic         sweep_both;
    logic         sweep_epoch;
    logic         sweep_busy;

    // Epoch control
    logic         current_epoch;
    logic         next_epoch;
    logic         lookup_epoch;
    logic         lookup_all_hit;
    logic         lookup_allow;
    logic         notice_allow;
    logic         walk_mark;
    logic [1:0]   insert_pending;
    logic [3:0]   lane_flush_pending;

    // Lane handshakes
    logic [3:0]   lookup_accept;
    logic [3:0]   inval_taken;
    logic [1:0]   notice_accept;
    logic [1:0]   notice_pending_epoch0;
    logic [1:0]   notice_pending_epoch1;

    rfa_epoch_ctrl u_epoch (
        .clk               (clk),
        .core_reset        (core_reset),
        .cfg_filter_enable (cfg_filter_enable),
        .cfg_seed_write    (cfg_seed_write),
        .epoch_cmd_valid   (epoch_cmd_valid),
        .epoch_cmd_op      (epoch_cmd_op),
        .epoch_cmd_tag     (epoch_cmd_tag),
        .epoch_cmd_ready   (epoch_cmd_ready),
        .epoch_cpl_valid   (epoch_cpl_valid),
        .epoch_cpl_op      (epoch_cpl_op),
        .epoch_cpl_tag     (epoch_cpl_tag),
        .epoch_cpl_err     (epoch_cpl_err),
        .epoch_cpl_ready   (epoch_cpl_ready),
        .insert_pending    (insert_pending),
        .flush_pending     (|lane_flush_pending),
        .walk_mark         (walk_mark),
        .sweep_start       (sweep_start),
        .sweep_both        (sweep_both),
        .sweep_epoch       (sweep_epoch),
        .sweep_busy        (sweep_busy),
        .current_epoch     (current_epoch),
        .next_epoch        (next_epoch),
        .lookup_epoch      (lookup_epoch),
        .lookup_all_hit    (lookup_all_hit),
        .lookup_allow      (lookup_allow),
        .notice_allow      (notice_allow),
        .state             (status_state),
        .all_hit           (status_all_hit)
    );

    assign status_epoch = current_epoch;

    // Lookup lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lookup
        logic        head_valid;
        logic [39:0] head_address;
        logic        head_mark;
        logic [1:0]  entry_valid;
        logic [1:0]  entry_mark;
        logic [3:0]  bank;
        logic [6:0]  index;
        logic [23:0] positions;
        logic [3:0]  slot;
        logic        slot_free;
        logic        advance;
        logic        rob_flush_pending;

        rfa_lane_input u_input (
            .clk          (clk),
            .core_reset   (core_reset),
            .port_enable  (port_enable),
            .allow        (lookup_allow),
            .in_valid     (l2_lookup_valid[lane]),
            .in_ready     (l2_lookup_ready[lane]),
            .in_address   (l2_lookup_addr[40*lane +: 40]),
            .in_tag       (1'b0),
            .accept       (lookup_accept[lane]),
            .mark         (walk_mark),
            .pop          (advance),
            .head_valid   (head_valid),
            .head_address (head_address),
            .head_tag     (head_mark),
            .entry_valid  (entry_valid),
            .entry_tag    (entry_mark)
        );

        rfa_hash u_hash (
            .address   (head_address),
            .seed      (cfg_seed),
            .bank      (bank),
            .index     (index),
            .positions (positions)
        );

        // Move the head into the request register with its reorder slot
        assign advance = head_valid & slot_free & (~req_valid[lane] | req_grant[lane]);

        always_ff @(posedge clk) begin
            if (core_reset) begin
                req_valid[lane] <= 1'b0;
            end else if (advance) begin
                req_valid[lane] <= 1'b1;
            end else if (req_grant[lane]) begin
                req_valid[lane] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                req_bank[4*lane +: 4] <= bank;
                req_index[7*lane +: 7] <= index;
                req_bits[24*lane +: 24] <= positions;
                req_slot[4*lane +: 4] <= slot;
            end
        end

        assign req_epoch[lane] = 1'b0;

        rfa_rob #(
            .LANE (lane)
        ) u_rob (
            .clk           (clk),
            .core_reset    (core_reset),
            .port_enable   (port_enable),
            .scan_en       (scan_en),
            .alloc_request (head_valid),
            .alloc         (advance),
            .alloc_address (head_address),
            .alloc_mark    (head_mark),
            .alloc_slot    (slot),
            .alloc_free    (slot_free),
            .result_valid  (result_valid),
            .result_lane   (result_lane),
            .result_slot   (result_slot),
            .result_hit    (result_hit),
            .mark          (walk_mark),
            .flush_pending (rob_flush_pending),
            .inval_valid   (l2_inval_valid[lane]),
            .inval_ready   (l2_inval_ready[lane]),
            .inval_address (l2_inval_addr[40*lane +: 40]),
            .inval_taken   (inval_taken[lane])
        );

        // Flag marked lookups still in this lane
        assign lane_flush_pending[lane] = rob_flush_pending | (|(entry_valid & entry_mark));
    end

    // Notice lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_notice
        localparam int REQUESTER = 4 + lane;

        logic        head_valid;
        logic [39:0] head_address;
        logic        head_epoch;
        logic [1:0]  entry_valid;
        logic [1:0]  entry_epoch;
        logic [3:0]  bank;
        logic [6:0]  index;
        logic [23:0] positions;
        logic        request_free;
        logic        advance;
        logic        pop;

        // Tag the entry with the epoch that is current after its acceptance edge, so that a notice
        // taken at the edge at which an ACQUIRE flips the epoch already goes to the new one.
        rfa_lane_input u_input (
            .clk          (clk),
            .core_reset   (core_reset),
            .port_enable  (port_enable),
            .allow        (notice_allow),
            .in_valid     (ln_notice_valid[lane]),
            .in_ready     (ln_notice_ready[lane]),
            .in_address   (ln_notice_addr[40*lane +: 40]),
            .in_tag       (next_epoch),
            .accept       (notice_accept[lane]),
            .mark         (1'b0),
            .pop          (pop),
            .head_valid   (head_valid),
            .head_address (head_address),
            .head_tag     (head_epoch),
            .entry_valid  (entry_valid),
            .entry_tag    (entry_epoch)
        );

        rfa_hash u_hash (
            .address   (head_address),
            .seed      (cfg_seed),
            .bank      (bank),
            .index     (index),
            .positions (positions)
        );

        // Drop notices at the hash stage while the filter is disabled
        assign request_free = ~req_valid[REQUESTER] | req_grant[REQUESTER];
        assign advance = head_valid & cfg_filter_enable & request_free;
        assign pop = head_valid & (~cfg_filter_enable | request_free);

        always_ff @(posedge clk) begin
            if (core_reset) begin
                req_valid[REQUESTER] <= 1'b0;
            end else if (advance) begin
                req_valid[REQUESTER] <= 1'b1;
            end else if (req_grant[REQUESTER]) begin
                req_valid[REQUESTER] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (advance) begin
                req_bank[4*REQUESTER +: 4] <= bank;
                req_index[7*REQUESTER +: 7] <= index;
                req_bits[24*REQUESTER +: 24] <= positions;
                req_epoch[REQUESTER] <= head_epoch;
            end
        end

        assign req_slot[4*REQUESTER +: 4] = 4'd0;

        // Flag inserts of each epoch still in this lane
        assign notice_pending_epoch0[lane] = (|(entry_valid & ~entry_epoch)) | (req_valid[REQUESTER] & ~req_epoch[REQUESTER]);
        assign notice_pending_epoch1[lane] = (|(entry_valid & entry_epoch)) | (req_valid[REQUESTER] & req_epoch[REQUESTER]);
    end

    assign insert_pending[0] = (|notice_pending_epoch0) | insert_busy[0];
    assign insert_pending[1] = (|notice_pending_epoch1) | insert_busy[1];

    // Banks, allocator and sweep
    rfa_bank_array #(
        .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_banks (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .req_valid      (req_valid),
        .req_bank       (req_bank),
        .req_index      (req_index),
        .req_bits       (req_bits),
        .req_slot       (req_slot),
        .req_epoch      (req_epoch),
        .req_grant      (req_grant),
        .lookup_epoch   (lookup_epoch),
        .lookup_all_hit (lookup_all_hit),
        .result_valid   (result_valid),
        .result_lane    (result_lane),
        .result_slot    (result_slot),
        .result_hit     (result_hit),
        .insert_busy    (insert_busy),
        .sweep_start    (sweep_start),
        .sweep_both     (sweep_both),
        .sweep_epoch    (sweep_epoch),
        .sweep_busy     (sweep_busy)
    );

    // Register event pulses for the counters
    always_ff @(posedge clk) begin
        if (core_reset) begin
            event_notice <= '0;
            event_lookup <= '0;
            event_inval <= '0;
        end else begin
            event_notice <= notice_accept;
            event_lookup <= lookup_accept;
            event_inval <= inval_taken;
        end
    end

endmodule
