// Lane input buffer

module rfa_lane_input (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        port_enable,

    input  logic        allow,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [39:0] in_address,
    input  logic        in_tag,
    output logic        accept,

    input  logic        mark,
    input  logic        pop,
    output logic        head_valid,
    output logic [39:0] head_address,
    output logic        head_tag,

    output logic [1:0]  entry_valid,
    output logic [1:0]  entry_tag
);

    logic        ready_reg;
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  valid;
    logic [1:0]  tag;
    logic [39:0] address [2];
    logic [1:0]  push_entry;
    logic [1:0]  pop_entry;
    logic [1:0]  valid_next;

    // Handshake
    assign in_ready = ready_reg & port_enable;
    assign accept = in_valid & in_ready;

    // Present the head
    assign head_valid = valid[read_pointer];
    assign head_address = address[read_pointer];
    assign head_tag = tag[read_pointer];

    assign entry_valid = valid;
    assign entry_tag = tag;

    // Decode push and pop per entry
    assign push_entry[0] = accept & ~write_pointer;
    assign push_entry[1] = accept & write_pointer;
    assign pop_entry[0] = pop & ~read_pointer;
    assign pop_entry[1] = pop & read_pointer;
    assign valid_next = (valid & ~pop_entry) | push_entry;

    // Update control state and registered ready
    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_reg <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            valid <= 2'b00;
        end else begin
            ready_reg <= allow & ~(valid_next[0] & valid_next[1]);
            write_pointer <= write_pointer ^ accept;
            read_pointer <= read_pointer ^ pop;
            valid <= valid_next;
        end
    end

    // Write entry payload
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (push_entry[entry]) begin
                address[entry] <= in_address;
            end
            if (mark) begin
                tag[entry] <= 1'b1;
            end else if (push_entry[entry]) begin
                tag[entry] <= in_tag;
            end
        end
    end

endmodule
