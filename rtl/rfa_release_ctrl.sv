// Release control

module rfa_release_ctrl (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        release_valid,
    input  logic [7:0]  release_tag,
    input  logic [5:0]  release_ctx,
    input  logic [1:0]  release_scope,

    output logic        complete_valid,
    output logic [7:0]  complete_tag,
    input  logic        complete_ready,

    input  logic        issue_port_busy,
    input  logic [5:0]  issue_port_ctx,
    input  logic [1:0]  issue_port_scope,
    output logic        issue_lookup_valid,
    output logic [5:0]  issue_lookup_ctx,
    output logic [1:0]  issue_lookup_scope,
    input  logic [15:0] issue_lookup_count,

    input  logic        ack_port_busy,
    output logic        ack_lookup_valid,
    output logic [5:0]  ack_lookup_ctx,
    output logic [1:0]  ack_lookup_scope,
    input  logic [15:0] ack_lookup_count
);

    localparam int SLOTS = 32;

    // Slot contents
    logic [7:0]  slot_tag [SLOTS];
    logic [5:0]  slot_ctx [SLOTS];
    logic [1:0]  slot_scope [SLOTS];
    logic [8:0]  slot_late_taps [SLOTS];

    // Slot states, where used also covers the pipeline stages between them
    logic [31:0] slot_used;
    logic [31:0] slot_waiting;
    logic [31:0] slot_held;
    logic [31:0] slot_done;
    logic [31:0] used_set;
    logic [31:0] used_clear;
    logic [31:0] waiting_clear;
    logic [31:0] held_set;
    logic [31:0] held_clear;
    logic [31:0] done_set;
    logic [31:0] done_clear;

    // Acceptance order of the slots
    logic [4:0]  order [SLOTS];
    logic [5:0]  push_pointer;
    logic [5:0]  issue_pointer;
    logic [5:0]  snap_pointer;
    logic [5:0]  check_pointer;

    logic        free_found;
    logic [4:0]  free_slot;

    logic        issue_go;
    logic [4:0]  issue_slot;
    logic [5:0]  issue_pointer_next;
    logic        issue_data_valid;
    logic [4:0]  issue_data_slot;

    logic        snap_valid;
    logic [4:0]  snap_slot;
    logic [15:0] snap_count;
    logic [8:0]  snap_late_taps;
    logic [15:0] snapshot;

    logic        new_ready;
    logic [4:0]  new_slot;
    logic [5:0]  check_pointer_next;
    logic        scan_valid;
    logic [4:0]  scan_slot;
    logic        scan_found;
    logic [4:0]  scan_next;
    logic [31:0] scan_request;
    logic        prefer_scan;
    logic        pick_scan;
    logic        check_go;
    logic        check_from_scan;
    logic        check_from_new;
    logic [4:0]  check_slot;

    logic        check_data_valid;
    logic [4:0]  check_data_slot;

    logic        compare_valid;
    logic [4:0]  compare_slot;
    logic [15:0] compare_ack;
    logic [15:0] compare_snapshot;
    logic [15:0] distance;
    logic        passed;
    logic        failed;
    logic        passed_granted;

    logic        done_valid;
    logic [4:0]  done_slot;
    logic        done_found;
    logic [4:0]  done_next;
    logic [31:0] done_request;
    logic        done_granted;
    logic [4:0]  complete_slot;

    // Only the snapshot field of a hold queue word is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] hold_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Allocate the lowest free slot
    rfa_slot_pick u_free_pick (
        .request (~slot_used),
        .last    (5'd31),
        .found   (free_found),
        .slot    (free_slot)
    );

    always_ff @(posedge clk) begin
        if (release_valid) begin
            slot_tag[free_slot] <= release_tag;
            slot_ctx[free_slot] <= release_ctx;
            slot_scope[free_slot] <= release_scope;
            order[push_pointer[4:0]] <= free_slot;
        end
    end

    // Count taps of each waiting release that arrive after its acceptance edge
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (release_valid && free_slot == s[4:0]) begin
                slot_late_taps[s] <= '0;
            end else if (slot_waiting[s] && issue_port_busy && issue_port_ctx == slot_ctx[s]
                         && issue_port_scope == slot_scope[s]) begin
                slot_late_taps[s] <= slot_late_taps[s] + 9'd1;
            end
        end
    end

    // Read the issue table in every cycle that the tap leaves free
    assign issue_go = (issue_pointer != push_pointer) & ~issue_port_busy;
    assign issue_pointer_next = issue_pointer + {5'd0, issue_go};

    // Look up the slot at the head one cycle early to shorten the SRAM address path. A slot
    // pushed in the same cycle is taken from the allocation instead of the order table.
    always_ff @(posedge clk) begin
        if (release_valid && push_pointer[4:0] == issue_pointer_next[4:0]) begin
            issue_slot <= free_slot;
        end else begin
            issue_slot <= order[issue_pointer_next[4:0]];
        end
    end

    assign issue_lookup_valid = issue_go;
    assign issue_lookup_ctx = slot_ctx[issue_slot];
    assign issue_lookup_scope = slot_scope[issue_slot];

    // Issue data and snapshot stages
    always_ff @(posedge clk) begin
        if (core_reset) begin
            issue_data_valid <= 1'b0;
            snap_valid <= 1'b0;
        end else begin
            issue_data_valid <= issue_go;
            snap_valid <= issue_data_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_go) begin
            issue_data_slot <= issue_slot;
        end
        if (issue_data_valid) begin
            snap_slot <= issue_data_slot;
            snap_count <= issue_lookup_count;
            snap_late_taps <= slot_late_taps[issue_data_slot];
        end
    end

    // Remove taps counted after acceptance from the value read
    assign snapshot = snap_count - {7'd0, snap_late_taps};

    // Pick the next held slot for the scanner
    assign scan_request = slot_held & ~(scan_valid ? (32'd1 << scan_slot) : 32'd0);

    rfa_slot_pick u_scan_pick (
        .request (scan_request),
        .last    (scan_slot),
        .found   (scan_found),
        .slot    (scan_next)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scan_valid <= 1'b0;
            scan_slot <= '0;
        end else if (!scan_valid || check_from_scan) begin
            scan_valid <= scan_found;
            scan_slot <= scan_next;
        end
    end

    // Share free ack-table cycles between new releases and the scanner, in turn when both wait
    assign new_ready = check_pointer != snap_pointer;
    assign check_pointer_next = check_pointer + {5'd0, check_from_new};

    // A slot is pushed at least three cycles before its first check, so the early lookup of the
    // next new slot needs no bypass
    always_ff @(posedge clk) begin
        new_slot <= order[check_pointer_next[4:0]];
    end

    assign pick_scan = scan_valid & (~new_ready | prefer_scan);
    assign check_go = ~ack_port_busy & (new_ready | scan_valid);
    assign check_from_scan = check_go & pick_scan;
    assign check_from_new = check_go & ~pick_scan;
    assign check_slot = pick_scan ? scan_slot : new_slot;

    assign ack_lookup_valid = check_go;
    assign ack_lookup_ctx = slot_ctx[check_slot];
    assign ack_lookup_scope = slot_scope[check_slot];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            prefer_scan <= 1'b0;
        end else if (check_go) begin
            prefer_scan <= ~pick_scan;
        end
    end

    // Check data stage
    always_ff @(posedge clk) begin
        if (core_reset) begin
            check_data_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            check_data_valid <= check_go;
            compare_valid <= check_data_valid;
        end
    end

    // Register the ack count and the snapshot ahead of the compare to keep the SRAM read,
    // forwarding and scope select apart from the 16-bit compare
    always_ff @(posedge clk) begin
        if (check_go) begin
            check_data_slot <= check_slot;
        end
        if (check_data_valid) begin
            compare_slot <= check_data_slot;
            compare_ack <= ack_lookup_count;
            compare_snapshot <= hold_read_data[15:0];
        end
    end

    // Compare modulo 2^16
    assign distance = compare_ack - compare_snapshot;
    assign passed = compare_valid & (distance < 16'h8000);
    assign failed = compare_valid & ~passed;

    // Pick the next done slot as if the current one were taken, so that fn_cpl_ready only
    // selects the result and stays off the pick tree
    assign done_request = slot_done & ~(done_valid ? (32'd1 << done_slot) : 32'd0);

    rfa_slot_pick u_done_pick (
        .request (done_request),
        .last    (done_slot),
        .found   (done_found),
        .slot    (done_next)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            done_valid <= 1'b0;
            done_slot <= '0;
        end else if (!done_valid || done_granted) begin
            done_valid <= done_found;
            done_slot <= done_next;
        end
    end

    // Offer done slots first, then a release that passes now
    assign complete_valid = done_valid | passed;
    assign complete_slot = done_valid ? done_slot : compare_slot;
    assign complete_tag = slot_tag[complete_slot];
    assign done_granted = complete_ready & done_valid;
    assign passed_granted = complete_ready & ~done_valid & passed;

    // Slot state changes
    assign used_set = release_valid ? (32'd1 << free_slot) : 32'd0;
    assign used_clear = (passed_granted ? (32'd1 << compare_slot) : 32'd0)
                      | (done_granted ? (32'd1 << done_slot) : 32'd0);
    assign waiting_clear = issue_go ? (32'd1 << issue_slot) : 32'd0;
    assign held_set = failed ? (32'd1 << compare_slot) : 32'd0;
    assign held_clear = check_from_scan ? (32'd1 << scan_slot) : 32'd0;
    assign done_set = (passed & ~passed_granted) ? (32'd1 << compare_slot) : 32'd0;
    assign done_clear = done_granted ? (32'd1 << done_slot) : 32'd0;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_used <= '0;
            slot_waiting <= '0;
            slot_held <= '0;
            slot_done <= '0;
        end else begin
            slot_used <= (slot_used | used_set) & ~used_clear;
            slot_waiting <= (slot_waiting | used_set) & ~waiting_clear;
            slot_held <= (slot_held | held_set) & ~held_clear;
            slot_done <= (slot_done | done_set) & ~done_clear;
        end
    end

    // Order pointers
    always_ff @(posedge clk) begin
        if (core_reset) begin
            push_pointer <= '0;
            issue_pointer <= '0;
            snap_pointer <= '0;
            check_pointer <= '0;
        end else begin
            if (release_valid) begin
                push_pointer <= push_pointer + 6'd1;
            end
            issue_pointer <= issue_pointer_next;
            if (snap_valid) begin
                snap_pointer <= snap_pointer + 6'd1;
            end
            check_pointer <= check_pointer_next;
        end
    end

    // Hold queue keeps the snapshot of every slot past its issue-table read
    rfa_hold_ram u_hold_ram (
        .clk           (clk),
        .read_enable   (check_go),
        .read_address  (check_slot),
        .read_data     (hold_read_data),
        .write_enable  (snap_valid),
        .write_address (snap_slot),
        .write_data    ({30'd0, snapshot}),
        .write_mask    ({30'd0, 16'hFFFF})
    );

    // A release always finds a free slot, because fn_cmd_ready counts every outstanding release
    slot_available : assert property (@(posedge clk) disable iff (core_reset) !release_valid || free_found);

endmodule
