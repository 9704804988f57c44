// Counting table

module rfa_count_table (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        count_enable,

    input  logic        update_valid,
    input  logic [5:0]  update_ctx,
    input  logic [1:0]  update_scope,
    input  logic [3:0]  update_amount,

    output logic        port_busy,
    output logic [5:0]  port_ctx,
    output logic [1:0]  port_scope,

    input  logic        lookup_valid,
    input  logic [5:0]  lookup_ctx,
    input  logic [1:0]  lookup_scope,
    output logic [15:0] lookup_count
);

    logic [3:0]  port_amount;

    logic        modify_valid;
    logic [5:0]  modify_ctx;
    logic [1:0]  modify_scope;
    logic [3:0]  modify_amount;
    logic [63:0] modify_base;
    logic [63:0] modify_word;
    logic        modify_forward;

    logic        last_valid;
    logic [5:0]  last_ctx;
    logic [63:0] last_word;

    logic [63:0] written;

    logic [5:0]  read_ctx;
    logic [1:0]  read_scope;
    logic [63:0] read_word;
    logic        read_forward;

    logic        ram_read_enable;
    logic [5:0]  ram_read_address;
    logic [63:0] ram_read_data;
    logic [63:0] ram_write_mask;

    // Port register
    always_ff @(posedge clk) begin
        if (core_reset) begin
            port_busy <= 1'b0;
        end else begin
            port_busy <= update_valid & count_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            port_ctx <= update_ctx;
            port_scope <= update_scope;
            port_amount <= update_amount;
        end
    end

    // Read the word of the port register, else of the lookup
    assign ram_read_enable = port_busy | lookup_valid;
    assign ram_read_address = port_busy ? port_ctx : lookup_ctx;

    // Modify stage
    always_ff @(posedge clk) begin
        if (core_reset) begin
            modify_valid <= 1'b0;
        end else begin
            modify_valid <= port_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (port_busy) begin
            modify_ctx <= port_ctx;
            modify_scope <= port_scope;
            modify_amount <= port_amount;
        end
    end

    // Take the word written at the read edge from the last-write register, because the macro's
    // read during a write to the same word is not defined. A word never written reads as zero.
    assign modify_forward = last_valid & (last_ctx == modify_ctx);

    always_comb begin
        if (modify_forward) begin
            modify_base = last_word;
        end else if (written[modify_ctx]) begin
            modify_base = ram_read_data;
        end else begin
            modify_base = '0;
        end
    end

    // Add the amount to its field
    always_comb begin
        for (int field = 0; field < 4; field++) begin
            if (modify_scope == field[1:0]) begin
                modify_word[16 * field +: 16] = modify_base[16 * field +: 16] + {12'd0, modify_amount};
            end else begin
                modify_word[16 * field +: 16] = modify_base[16 * field +: 16];
            end
        end
    end

    // Write one field, or the whole word on its first write since reset
    always_comb begin
        if (written[modify_ctx]) begin
            ram_write_mask = {48'd0, 16'hFFFF} << (16 * modify_scope);
        end else begin
            ram_write_mask = '1;
        end
    end

    // Last write and written flags
    always_ff @(posedge clk) begin
        if (core_reset) begin
            last_valid <= 1'b0;
            written <= '0;
        end else begin
            last_valid <= modify_valid;
            if (modify_valid) begin
                written[modify_ctx] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (modify_valid) begin
            last_ctx <= modify_ctx;
            last_word <= modify_word;
        end
    end

    // Lookup data stage
    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            read_ctx <= lookup_ctx;
            read_scope <= lookup_scope;
        end
    end

    assign read_forward = last_valid & (last_ctx == read_ctx);

    always_comb begin
        if (read_forward) begin
            read_word = last_word;
        end else if (written[read_ctx]) begin
            read_word = ram_read_data;
        end else begin
            read_word = '0;
        end
    end

    assign lookup_count = read_word[16 * read_scope +: 16];

    rfa_count_ram u_ram (
        .clk           (clk),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data),
        .write_enable  (modify_valid),
        .write_address (modify_ctx),
        .write_data    (modify_word),
        .write_mask    (ram_write_mask)
    );

    // Lookups use only cycles with no update at the port
    lookup_port_free : assert property (@(posedge clk) disable iff (core_reset) !(lookup_valid && port_busy));

endmodule
