// Release side

module rfa_fence (
    input  logic       clk,
    input  logic       core_reset,
    input  logic       port_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic       scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic       fn_cmd_valid,
    output logic       fn_cmd_ready,
    input  logic [1:0] fn_cmd_op,
    input  logic [7:0] fn_cmd_tag,
    input  logic [5:0] fn_cmd_ctx,
    input  logic [1:0] fn_cmd_scope,
    output logic       fn_cpl_valid,
    input  logic       fn_cpl_ready,
    output logic [1:0] fn_cpl_op,
    output logic [7:0] fn_cpl_tag,
    output logic       fn_cpl_err,
    output logic       fn_online,

    input  logic       fn_wtap_valid,
    input  logic [5:0] fn_wtap_ctx,
    input  logic [1:0] fn_wtap_scope,
    input  logic       ln_ack_valid,
    input  logic [5:0] ln_ack_ctx,
    input  logic [1:0] ln_ack_scope,
    input  logic [3:0] ln_ack_count,

    output logic       epoch_cmd_valid,
    output logic       epoch_cmd_op,
    output logic [7:0] epoch_cmd_tag,
    input  logic       epoch_cmd_ready,
    input  logic       epoch_cpl_valid,
    input  logic [1:0] epoch_cpl_op,
    input  logic [7:0] epoch_cpl_tag,
    input  logic       epoch_cpl_err,
    output logic       epoch_cpl_ready,

    output logic       event_release,
    output logic       event_acquire,
    output logic       event_error,
    output logic [5:0] hold_used
);

    logic        online;

    logic        release_valid;
    logic [7:0]  release_tag;
    logic [5:0]  release_ctx;
    logic [1:0]  release_scope;
    logic        release_cpl_valid;
    logic [7:0]  release_cpl_tag;
    logic        release_cpl_ready;

    logic        issue_port_busy;
    logic [5:0]  issue_port_ctx;
    logic [1:0]  issue_port_scope;
    logic        issue_lookup_valid;
    logic [5:0]  issue_lookup_ctx;
    logic [1:0]  issue_lookup_scope;
    logic [15:0] issue_lookup_count;

    logic        ack_port_busy;
    logic        ack_lookup_valid;
    logic [5:0]  ack_lookup_ctx;
    logic [1:0]  ack_lookup_scope;
    logic [15:0] ack_lookup_count;

    // Taps and acks count from the first edge after reset at which fn_online is high
    always_ff @(posedge clk) begin
        if (core_reset) begin
            online <= 1'b0;
        end else begin
            online <= 1'b1;
        end
    end

    assign fn_online = online & port_enable;

    // Command front end and completions
    rfa_fence_front u_front (
        .clk               (clk),
        .core_reset        (core_reset),
        .port_enable       (port_enable),
        .fn_cmd_valid      (fn_cmd_valid),
        .fn_cmd_ready      (fn_cmd_ready),
        .fn_cmd_op         (fn_cmd_op),
        .fn_cmd_tag        (fn_cmd_tag),
        .fn_cmd_ctx        (fn_cmd_ctx),
        .fn_cmd_scope      (fn_cmd_scope),
        .fn_cpl_valid      (fn_cpl_valid),
        .fn_cpl_ready      (fn_cpl_ready),
        .fn_cpl_op         (fn_cpl_op),
        .fn_cpl_tag        (fn_cpl_tag),
        .fn_cpl_err        (fn_cpl_err),
        .epoch_cmd_valid   (epoch_cmd_valid),
        .epoch_cmd_op      (epoch_cmd_op),
        .epoch_cmd_tag     (epoch_cmd_tag),
        .epoch_cmd_ready   (epoch_cmd_ready),
        .epoch_cpl_valid   (epoch_cpl_valid),
        .epoch_cpl_op      (epoch_cpl_op),
        .epoch_cpl_tag     (epoch_cpl_tag),
        .epoch_cpl_err     (epoch_cpl_err),
        .epoch_cpl_ready   (epoch_cpl_ready),
        .release_valid     (release_valid),
        .release_tag       (release_tag),
        .release_ctx       (release_ctx),
        .release_scope     (release_scope),
        .release_cpl_valid (release_cpl_valid),
        .release_cpl_tag   (release_cpl_tag),
        .release_cpl_ready (release_cpl_ready),
        .event_release     (event_release),
        .event_acquire     (event_acquire),
        .event_error       (event_error),
        .hold_used         (hold_used)
    );

    // Issue counts
    rfa_count_table u_issue_table (
        .clk           (clk),
        .core_reset    (core_reset),
        .count_enable  (fn_online),
        .update_valid  (fn_wtap_valid),
        .update_ctx    (fn_wtap_ctx),
        .update_scope  (fn_wtap_scope),
        .update_amount (4'd1),
        .port_busy     (issue_port_busy),
        .port_ctx      (issue_port_ctx),
        .port_scope    (issue_port_scope),
        .lookup_valid  (issue_lookup_valid),
        .lookup_ctx    (issue_lookup_ctx),
        .lookup_scope  (issue_lookup_scope),
        .lookup_count  (issue_lookup_count)
    );

    // Ack counts, whose port register nothing else watches
    /* verilator lint_off PINCONNECTEMPTY */
    rfa_count_table u_ack_table (
        .clk           (clk),
        .core_reset    (core_reset),
        .count_enable  (fn_online),
        .update_valid  (ln_ack_valid),
        .update_ctx    (ln_ack_ctx),
        .update_scope  (ln_ack_scope),
        .update_amount (ln_ack_count),
        .port_busy     (ack_port_busy),
        .port_ctx      (),
        .port_scope    (),
        .lookup_valid  (ack_lookup_valid),
        .lookup_ctx    (ack_lookup_ctx),
        .lookup_scope  (ack_lookup_scope),
        .lookup_count  (ack_lookup_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Snapshots, hold queue and checks
    rfa_release_ctrl u_release (
        .clk                (clk),
        .core_reset         (core_reset),
        .release_valid      (release_valid),
        .release_tag        (release_tag),
        .release_ctx        (release_ctx),
        .release_scope      (release_scope),
        .complete_valid     (release_cpl_valid),
        .complete_tag       (release_cpl_tag),
        .complete_ready     (release_cpl_ready),
        .issue_port_busy    (issue_port_busy),
        .issue_port_ctx     (issue_port_ctx),
        .issue_port_scope   (issue_port_scope),
        .issue_lookup_valid (issue_lookup_valid),
        .issue_lookup_ctx   (issue_lookup_ctx),
        .issue_lookup_scope (issue_lookup_scope),
        .issue_lookup_count (issue_lookup_count),
        .ack_port_busy      (ack_port_busy),
        .ack_lookup_valid   (ack_lookup_valid),
        .ack_lookup_ctx     (ack_lookup_ctx),
        .ack_lookup_scope   (ack_lookup_scope),
        .ack_lookup_count   (ack_lookup_count)
    );

endmodule
