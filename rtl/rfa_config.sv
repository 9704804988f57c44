// Core-side registers and counters

module rfa_config (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        request_valid,
    input  logic [9:0]  request_address,
    input  logic        request_write,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    output logic [39:0] cfg_seed,
    output logic        cfg_filter_enable,
    output logic        cfg_seed_write,

    input  logic        event_release,
    input  logic        event_acquire,
    input  logic        event_error,
    input  logic [1:0]  event_notice,
    input  logic [3:0]  event_lookup,
    input  logic [3:0]  event_inval,

    input  logic        status_online,
    input  logic        status_epoch,
    input  logic [2:0]  status_state,
    input  logic [1:0]  status_all_hit,
    input  logic [5:0]  hold_used
);

    localparam int COUNTERS = 6;

    localparam logic [3:0] INDEX_CTRL    = 4'd0;
    localparam logic [3:0] INDEX_STATUS  = 4'd1;
    localparam logic [3:0] INDEX_SEED_LO = 4'd2;
    localparam logic [3:0] INDEX_SEED_HI = 4'd3;
    localparam logic [3:0] INDEX_COUNTER = 4'd4;
    localparam logic [3:0] INDEX_LAST    = 4'd9;

    logic        request_seen;
    logic        armed;
    logic        access;

    logic [3:0]  index;
    logic        mapped;
    logic        error;
    logic        write_enable;

    logic [1:0]  control;
    logic [39:0] seed;
    logic [31:0] read_value;

    logic [2:0]  event_step [COUNTERS];
    logic [2:0]  staged_step [COUNTERS];
    logic [31:0] counter [COUNTERS];
    logic        counter_write [COUNTERS];

    // Synchronize the APB request
    rfa_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_valid),
        .data_out (request_seen)
    );

    // Serve a request only after it has been seen low since reset, to avoid acting on one the APB side has abandoned.
    always_ff @(posedge clk) begin
        armed <= ~core_reset & (armed | ~request_seen);
        response_valid <= ~core_reset & request_seen & (armed | response_valid);
    end

    assign access = ~core_reset & request_seen & armed & ~response_valid;

    // Decode the word address
    assign index = request_address[3:0];
    assign mapped = (request_address[9:4] == 6'd0) & (index <= INDEX_LAST);
    assign error = ~mapped | (request_write & (index == INDEX_STATUS));
    assign write_enable = access & request_write & ~error;

    // Select read data
    always_comb begin
        read_value = '0;
        case (index)
            INDEX_CTRL: begin
                read_value[1:0] = control;
            end
            INDEX_STATUS: begin
                read_value[0] = status_online;
                read_value[1] = status_epoch;
                read_value[4:2] = status_state;
                read_value[6:5] = status_all_hit;
                read_value[13:8] = hold_used;
            end
            INDEX_SEED_LO: begin
                read_value = seed[31:0];
            end
            INDEX_SEED_HI: begin
                read_value[7:0] = seed[39:32];
            end
            default: begin
                for (int k = 0; k < COUNTERS; k++) begin
                    if (index == INDEX_COUNTER + 4'(k)) begin
                        read_value = counter[k];
                    end
                end
            end
        endcase
    end

    // Capture the response
    always_ff @(posedge clk) begin
        if (access) begin
            response_data <= read_value;
            response_error <= error;
        end
    end

    // Update configuration
    always_ff @(posedge clk) begin
        if (core_reset) begin
            control <= '0;
            seed <= '0;
            cfg_seed_write <= 1'b0;
        end else begin
            if (write_enable & (index == INDEX_CTRL)) begin
                control <= request_data[1:0];
            end
            if (write_enable & (index == INDEX_SEED_LO)) begin
                seed[31:0] <= request_data;
            end
            if (write_enable & (index == INDEX_SEED_HI)) begin
                seed[39:32] <= request_data[7:0];
            end
            cfg_seed_write <= write_enable & ((index == INDEX_SEED_LO) | (index == INDEX_SEED_HI));
        end
    end

    assign cfg_seed = seed;
    assign cfg_filter_enable = control[0];

    // Count events per cycle
    assign event_step[0] = {2'b00, event_release};
    assign event_step[1] = {2'b00, event_acquire};
    assign event_step[2] = {2'b00, event_notice[0]} + {2'b00, event_notice[1]};
    assign event_step[3] = {2'b00, event_lookup[0]} + {2'b00, event_lookup[1]} + {2'b00, event_lookup[2]} + {2'b00, event_lookup[3]};
    assign event_step[4] = {2'b00, event_inval[0]} + {2'b00, event_inval[1]} + {2'b00, event_inval[2]} + {2'b00, event_inval[3]};
    assign event_step[5] = {2'b00, event_error};

    // Stage the event counts one cycle, because the event sources sit far from the register file.
    always_ff @(posedge clk) begin
        for (int k = 0; k < COUNTERS; k++) begin
            staged_step[k] <= event_step[k];
        end
    end

    // Update counters
    always_comb begin
        for (int k = 0; k < COUNTERS; k++) begin
            counter_write[k] = write_enable & (index == INDEX_COUNTER + 4'(k));
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < COUNTERS; k++) begin
            if (core_reset) begin
                counter[k] <= '0;
            end else if (counter_write[k]) begin
                counter[k] <= request_data;
            end else if (control[1]) begin
                counter[k] <= counter[k] + 32'(staged_step[k]);
            end
        end
    end

endmodule
