// Filter epoch control

module rfa_epoch_ctrl (
    input  logic       clk,
    input  logic       core_reset,

    input  logic       cfg_filter_enable,
    input  logic       cfg_seed_write,

    input  logic       epoch_cmd_valid,
    input  logic       epoch_cmd_op,
    input  logic [7:0] epoch_cmd_tag,
    output logic       epoch_cmd_ready,
    output logic       epoch_cpl_valid,
    output logic [1:0] epoch_cpl_op,
    output logic [7:0] epoch_cpl_tag,
    output logic       epoch_cpl_err,
    input  logic       epoch_cpl_ready,

    input  logic [1:0] insert_pending,
    input  logic       flush_pending,
    output logic       walk_mark,

    output logic       sweep_start,
    output logic       sweep_both,
    output logic       sweep_epoch,
    input  logic       sweep_busy,

    output logic       current_epoch,
    output logic       next_epoch,
    output logic       lookup_epoch,
    output logic       lookup_all_hit,
    output logic       lookup_allow,
    output logic       notice_allow,

    output logic [2:0] state,
    output logic [1:0] all_hit
);

    localparam logic [2:0] IDLE  = 3'd0;
    localparam logic [2:0] DRAIN = 3'd1;
    localparam logic [2:0] WALK  = 3'd2;
    localparam logic [2:0] FLUSH = 3'd3;
    localparam logic [2:0] SWEEP = 3'd4;
    localparam logic [2:0] INIT  = 3'd5;

    localparam logic [1:0] OP_ACQUIRE  = 2'd1;
    localparam logic [1:0] OP_WALK_END = 2'd2;

    logic       command_ready;
    logic       acquire_waiting;
    logic [7:0] pending_tag;
    logic       cpl_valid;

    logic       accept;
    logic       acquire_command;
    logic       walk_end_command;
    logic       retired_epoch;
    logic       sweep_done;

    logic [2:0] state_next;
    logic       waiting_next;
    logic [7:0] tag_next;
    logic       flip;
    logic       error;
    logic       complete;
    logic       start_sweep;
    logic       clear_flag;
    logic       cpl_valid_next;
    logic       set_flags;

    // Decode the command
    assign epoch_cmd_ready = command_ready & ~core_reset;
    assign accept = epoch_cmd_valid & epoch_cmd_ready;
    assign acquire_command = accept & epoch_cmd_op;
    assign walk_end_command = accept & ~epoch_cmd_op;

    assign retired_epoch = ~current_epoch;
    assign next_epoch = current_epoch ^ flip;
    assign sweep_done = ~sweep_start & ~sweep_busy;

    // Compute the next state
    // An error completion takes the completion register ahead of a due
    // ACQUIRE or WALK_END completion, which then waits one more cycle.
    always_comb begin
        state_next = state;
        waiting_next = acquire_waiting;
        tag_next = pending_tag;
        flip = 1'b0;
        error = 1'b0;
        complete = 1'b0;
        start_sweep = 1'b0;
        clear_flag = 1'b0;
        walk_mark = 1'b0;
        case (state)
            IDLE: begin
                error = walk_end_command | (acquire_command & acquire_waiting);
                if (acquire_waiting || acquire_command) begin
                    flip = 1'b1;
                    state_next = DRAIN;
                    waiting_next = 1'b0;
                end
                if (acquire_command && !acquire_waiting) begin
                    tag_next = epoch_cmd_tag;
                end
            end
            DRAIN: begin
                error = accept;
                if (!insert_pending[retired_epoch] && !cpl_valid && !accept) begin
                    complete = 1'b1;
                    state_next = WALK;
                end
            end
            WALK: begin
                error = acquire_command;
                if (walk_end_command) begin
                    walk_mark = 1'b1;
                    tag_next = epoch_cmd_tag;
                    state_next = FLUSH;
                end
            end
            FLUSH: begin
                error = accept;
                if (!flush_pending && !cpl_valid && !accept) begin
                    complete = 1'b1;
                    start_sweep = 1'b1;
                    state_next = SWEEP;
                end
            end
            default: begin
                error = walk_end_command | (acquire_command & acquire_waiting);
                if (acquire_command && !acquire_waiting) begin
                    waiting_next = 1'b1;
                    tag_next = epoch_cmd_tag;
                end
                if (sweep_done) begin
                    clear_flag = (state == SWEEP);
                    state_next = IDLE;
                end
            end
        endcase
    end

    // Allow lane readies for the next cycle
    assign lookup_allow = (state_next != INIT) & (state_next != DRAIN) & ~((state_next == IDLE) & waiting_next);
    assign notice_allow = (state_next != INIT);

    // Update epoch, state and waiting command
    // The reset value of sweep_start starts the sweep of both epochs in the
    // first cycle after reset.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= INIT;
            current_epoch <= 1'b0;
            acquire_waiting <= 1'b0;
            sweep_start <= 1'b1;
        end else begin
            state <= state_next;
            current_epoch <= current_epoch ^ flip;
            acquire_waiting <= waiting_next;
            sweep_start <= start_sweep;
        end
    end

    always_ff @(posedge clk) begin
        pending_tag <= tag_next;
    end

    assign sweep_both = (state == INIT);
    assign sweep_epoch = retired_epoch;
    assign lookup_epoch = retired_epoch;
    assign lookup_all_hit = all_hit[retired_epoch];

    // Hold the completion until taken
    assign cpl_valid_next = error | complete | (cpl_valid & ~epoch_cpl_ready);
    assign epoch_cpl_valid = cpl_valid & ~core_reset;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cpl_valid <= 1'b0;
            command_ready <= 1'b0;
        end else begin
            cpl_valid <= cpl_valid_next;
            command_ready <= ~cpl_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (error) begin
            epoch_cpl_op <= epoch_cmd_op ? OP_ACQUIRE : OP_WALK_END;
            epoch_cpl_tag <= epoch_cmd_tag;
            epoch_cpl_err <= 1'b1;
        end else if (complete) begin
            epoch_cpl_op <= (state == DRAIN) ? OP_ACQUIRE : OP_WALK_END;
            epoch_cpl_tag <= pending_tag;
            epoch_cpl_err <= 1'b0;
        end
    end

    // Set and clear the all-hit flags
    // A set wins over the clear at the end of a sweep. A seed write in that
    // cycle would otherwise be lost.
    assign set_flags = ~cfg_filter_enable | cfg_seed_write;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            all_hit <= 2'b11;
        end else if (set_flags) begin
            all_hit <= 2'b11;
        end else if (clear_flag) begin
            all_hit[retired_epoch] <= 1'b0;
        end
    end

endmodule
