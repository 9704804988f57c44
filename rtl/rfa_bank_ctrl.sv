// Filter bank controller

module rfa_bank_ctrl (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    input  logic        head_valid,
    input  logic        head_insert,
    input  logic        head_epoch,
    input  logic [6:0]  head_index,
    input  logic [23:0] head_bits,
    input  logic [1:0]  head_lane,
    input  logic [3:0]  head_slot,
    input  logic        next_head_valid,
    input  logic        next_head_insert,
    output logic        pop,

    input  logic        lookup_epoch,
    input  logic        lookup_all_hit,

    input  logic        sweep_start,
    input  logic        sweep_both,
    input  logic        sweep_epoch,
    output logic        sweep_active,

    output logic        result_valid,
    output logic [1:0]  result_lane,
    output logic [3:0]  result_slot,
    output logic        result_hit
);

    logic        read_cycle;
    logic        write_cycle;
    logic        sweep_cycle;
    logic        next_write;
    logic        next_sweep;
    logic        next_sweep_active;

    logic [1:0]  sweep_share;
    logic        share_due;
    logic [6:0]  sweep_word;
    logic        sweep_half;
    logic        sweep_final_half;
    logic        sweep_last;

    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    logic        capture_clock;
    logic        lookup_read;
    logic [23:0] bit_position;
    logic [1:0]  lane;
    logic [3:0]  slot;
    logic        all_hit;
    logic [63:0] insert_mask;
    logic [3:0]  bit_set;
    logic        hit;

    // Choose the bank operation
    // An insert keeps the head for its write cycle, and the sweep never splits the pair.
    assign read_cycle = head_valid & ~write_cycle & ~sweep_cycle;
    assign pop = write_cycle | (read_cycle & ~head_insert);
    assign next_write = read_cycle & head_insert;

    // Share the bank with the sweep
    // The sweep takes every cycle that no request wants and at least one in four
    // otherwise. At a count of two an insert read would run to four, so it waits.
    assign sweep_last = sweep_cycle & sweep_final_half & (&sweep_word);
    assign next_sweep_active = sweep_start | (sweep_active & ~sweep_last);
    assign share_due = (sweep_share == 2'd3) | ((sweep_share == 2'd2) & next_head_insert);
    assign next_sweep = next_sweep_active & ~next_write & (~next_head_valid | share_due);

    // Register the operation
    // The SRAM enables are registered copies so that the pins come straight from flops.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_cycle <= 1'b0;
            sweep_cycle <= 1'b0;
            sweep_active <= 1'b0;
            sweep_share <= 2'd0;
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            write_cycle <= next_write;
            sweep_cycle <= next_sweep;
            sweep_active <= next_sweep_active;
            sweep_share <= (next_sweep | ~next_sweep_active) ? 2'd0 : sweep_share + 2'd1;
            sram_enable <= next_sweep | next_head_valid;
            sram_write <= next_sweep | next_write;
        end
    end

    // Step the sweep pointer
    always_ff @(posedge clk) begin
        if (sweep_start) begin
            sweep_word <= 7'd0;
            sweep_half <= sweep_both ? 1'b0 : sweep_epoch;
            sweep_final_half <= ~sweep_both;
        end else if (sweep_cycle) begin
            sweep_word <= sweep_word + 7'd1;
            if (&sweep_word) begin
                sweep_half <= 1'b1;
                sweep_final_half <= 1'b1;
            end
        end
    end

    // Drive the SRAM
    // Lookups take their epoch bit from lookup_epoch at the read, so that a flip while the
    // request waits is seen.
    assign sram_address = sweep_cycle ? {sweep_half, sweep_word} : {(head_insert ? head_epoch : lookup_epoch), head_index};
    assign sram_write_data = write_cycle ? (sram_read_data | insert_mask) : 64'd0;

    rfa_sram_bank u_sram (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // Capture the request at the read
    rfa_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_cycle),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        bit_position <= head_bits;
        lane <= head_lane;
        slot <= head_slot;
        all_hit <= lookup_all_hit;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            lookup_read <= 1'b0;
        end else begin
            lookup_read <= read_cycle & ~head_insert;
        end
    end

    // Decode the insert bits
    always_comb begin
        insert_mask = 64'd0;
        for (int k = 0; k < 4; k++) begin
            insert_mask[bit_position[6*k +: 6]] = 1'b1;
        end
    end

    // Test the four bits
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            bit_set[k] = sram_read_data[bit_position[6*k +: 6]];
        end
    end

    assign hit = all_hit | (&bit_set);

    // Register the result
    always_ff @(posedge clk) begin
        if (core_reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= lookup_read;
        end
    end

    always_ff @(posedge clk) begin
        result_hit <= hit;
        result_lane <= lane;
        result_slot <= slot;
    end

    // Check the sweep share
    always @(posedge clk) begin
        if (!core_reset && sweep_active && sweep_share == 2'd3) begin
            assert (next_sweep);
        end
    end

endmodule
