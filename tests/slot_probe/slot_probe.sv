// Release slot probe
`timescale 1ns/1ps

module rfa_slot_probe (
    input logic        clk,
    input logic        core_reset,

    input logic        release_valid,
    input logic [4:0]  free_slot,
    input logic [5:0]  release_ctx,
    input logic [1:0]  release_scope,
    input logic [31:0] used_clear,

    input logic        snap_valid,
    input logic [4:0]  snap_slot,
    input logic [15:0] snapshot,

    input logic        scan_valid,
    input logic [4:0]  scan_slot,
    input logic [31:0] scan_request,
    input logic        scan_found,
    input logic [4:0]  scan_next,
    input logic        check_go,
    input logic        check_from_scan,
    input logic        check_data_valid,
    input logic [4:0]  check_data_slot,
    input logic        compare_valid,
    input logic [4:0]  compare_slot,
    input logic        failed,

    input logic        ack_busy,
    input logic [5:0]  ack_ctx,
    input logic [1:0]  ack_scope,
    input logic [3:0]  ack_amount
);

    // Every signal is read as it was just before the clock edge, like the handshake checker's
    logic [7:0]  slot_key [32];
    logic [15:0] slot_snapshot [32];
    logic [15:0] ack_total [256];
    logic [31:0] freed_before;
    logic        data_from_scan;
    logic        compare_from_scan;

    int unsigned picks_in_flight;
    int unsigned picks_meeting;
    int unsigned misses_at_read;
    int unsigned misses_after_read;
    int unsigned slots_reused;

    // Same rotation as rfa_slot_pick: the lowest request above the last pick, else the lowest
    function automatic int pick(input logic [31:0] request, input logic [4:0] last);
        for (int step = 1; step <= 32; step++) begin
            int slot;
            slot = (int'(last) + step) % 32;
            if (request[slot]) begin
                return slot;
            end
        end
        return -1;
    endfunction

    function automatic bit passes(input logic [15:0] acks, input logic [15:0] snap);
        logic [15:0] distance;
        distance = acks - snap;
        return distance < 16'h8000;
    endfunction

    always @(posedge clk) begin
        if (core_reset) begin
            for (int key = 0; key < 256; key++) begin
                ack_total[key] <= '0;
            end
            freed_before <= '0;
            data_from_scan <= 1'b0;
            compare_from_scan <= 1'b0;
        end else begin
            // Count a scanner pick that would take a slot under check if its held flag were kept
            if (!scan_valid || check_from_scan) begin
                bit in_flight;
                bit meeting;
                int chosen;
                in_flight = 0;
                meeting = 0;
                chosen = scan_found ? int'(scan_next) : -1;
                if (chosen != pick(scan_request, scan_slot)) begin
                    avellino_rfa_tb.model.fail($sformatf("slot probe: scanner picked %0d where the rotation gives %0d", chosen, pick(scan_request, scan_slot)));
                end
                if (check_data_valid && data_from_scan) begin
                    in_flight = 1;
                    meeting |= pick(scan_request | (32'd1 << check_data_slot), scan_slot) == int'(check_data_slot);
                end
                if (compare_valid && compare_from_scan) begin
                    in_flight = 1;
                    meeting |= pick(scan_request | (32'd1 << compare_slot), scan_slot) == int'(compare_slot);
                end
                picks_in_flight += in_flight;
                picks_meeting += meeting;
            end

            // Count a failing check whose acknowledgment count reached the snapshot after the table read
            // The total holds the acks up to the read edge, and ack_busy adds the one at the edge after it.
            if (compare_valid && failed) begin
                logic [7:0]  key;
                logic [15:0] at_read;
                logic [15:0] after_read;
                key = slot_key[compare_slot];
                at_read = ack_total[key];
                after_read = at_read + ((ack_busy && {ack_ctx, ack_scope} == key) ? 16'(ack_amount) : 16'd0);
                if (passes(at_read, slot_snapshot[compare_slot])) begin
                    misses_at_read++;
                end else if (passes(after_read, slot_snapshot[compare_slot])) begin
                    misses_after_read++;
                end
            end

            // Count a release that takes the slot freed at the edge before
            if (release_valid && freed_before[free_slot]) begin
                slots_reused++;
            end

            // Follow the ack table and the slots
            if (ack_busy) begin
                ack_total[{ack_ctx, ack_scope}] <= ack_total[{ack_ctx, ack_scope}] + 16'(ack_amount);
            end
            freed_before <= used_clear;
            if (check_go) begin
                data_from_scan <= check_from_scan;
            end
            if (check_data_valid) begin
                compare_from_scan <= data_from_scan;
            end
        end
        if (release_valid) begin
            slot_key[free_slot] <= {release_ctx, release_scope};
        end
        if (snap_valid) begin
            slot_snapshot[snap_slot] <= snapshot;
        end
    end

    initial begin
        picks_in_flight = 0;
        picks_meeting = 0;
        misses_at_read = 0;
        misses_after_read = 0;
        slots_reused = 0;
    end

    final begin
        $display("slot probe: %0d scanner picks with a slot under check, %0d checks that missed the acknowledgment at the read edge",
                 picks_in_flight, misses_at_read);
        $display("SLOT PROBE scanner %0d acknowledgment %0d reuse %0d", picks_meeting, misses_after_read, slots_reused);
    end

endmodule

bind rfa_fence rfa_slot_probe u_slot_probe (
    .clk               (clk),
    .core_reset        (core_reset),
    .release_valid     (u_release.release_valid),
    .free_slot         (u_release.free_slot),
    .release_ctx       (u_release.release_ctx),
    .release_scope     (u_release.release_scope),
    .used_clear        (u_release.used_clear),
    .snap_valid        (u_release.snap_valid),
    .snap_slot         (u_release.snap_slot),
    .snapshot          (u_release.snapshot),
    .scan_valid        (u_release.scan_valid),
    .scan_slot         (u_release.scan_slot),
    .scan_request      (u_release.scan_request),
    .scan_found        (u_release.scan_found),
    .scan_next         (u_release.scan_next),
    .check_go          (u_release.check_go),
    .check_from_scan   (u_release.check_from_scan),
    .check_data_valid  (u_release.check_data_valid),
    .check_data_slot   (u_release.check_data_slot),
    .compare_valid     (u_release.compare_valid),
    .compare_slot      (u_release.compare_slot),
    .failed            (u_release.failed),
    .ack_busy          (u_ack_table.port_busy),
    .ack_ctx           (u_ack_table.port_ctx),
    .ack_scope         (u_ack_table.port_scope),
    .ack_amount        (u_ack_table.port_amount)
);
