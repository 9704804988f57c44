// Fence command front end

module rfa_fence_front (
    input  logic       clk,
    input  logic       core_reset,
    input  logic       port_enable,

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

    output logic       epoch_cmd_valid,
    output logic       epoch_cmd_op,
    output logic [7:0] epoch_cmd_tag,
    input  logic       epoch_cmd_ready,
    input  logic       epoch_cpl_valid,
    input  logic [1:0] epoch_cpl_op,
    input  logic [7:0] epoch_cpl_tag,
    input  logic       epoch_cpl_err,
    output logic       epoch_cpl_ready,

    output logic       release_valid,
    output logic [7:0] release_tag,
    output logic [5:0] release_ctx,
    output logic [1:0] release_scope,
    input  logic       release_cpl_valid,
    input  logic [7:0] release_cpl_tag,
    output logic       release_cpl_ready,

    output logic       event_release,
    output logic       event_acquire,
    output logic       event_error,
    output logic [5:0] hold_used
);

    localparam logic [1:0] OP_RELEASE = 2'd0;
    localparam logic [1:0] OP_ACQUIRE = 2'd1;
    localparam logic [1:0] OP_WALK_END = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [1:0] SOURCE_RELEASE = 2'd0;
    localparam logic [1:0] SOURCE_EPOCH = 2'd1;
    localparam logic [1:0] SOURCE_ERROR = 2'd2;

    logic       command_ready;
    logic       command_accept;
    logic       command_valid;
    logic [1:0] command_op;
    logic [7:0] command_tag;
    logic [5:0] command_ctx;
    logic [1:0] command_scope;
    logic       command_is_epoch;
    logic       command_leaves;
    logic       command_blocks;

    logic       error_request;
    logic [2:0] request;
    logic [2:0] grant;
    logic [1:0] last_source;
    logic       output_free;
    logic       output_valid;
    logic       handshake;

    logic [5:0] outstanding;
    logic [5:0] outstanding_next;
    logic       release_accept;
    logic       release_complete;
    logic       full_next;

    // Command register
    assign command_accept = fn_cmd_valid & fn_cmd_ready;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            command_valid <= 1'b0;
        end else if (command_accept) begin
            command_valid <= 1'b1;
        end else if (command_leaves) begin
            command_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (command_accept) begin
            command_op <= fn_cmd_op;
            command_tag <= fn_cmd_tag;
            command_ctx <= fn_cmd_ctx;
            command_scope <= fn_cmd_scope;
        end
    end

    // Pass the command on
    assign command_is_epoch = (command_op == OP_ACQUIRE) | (command_op == OP_WALK_END);

    assign release_valid = command_valid & (command_op == OP_RELEASE);
    assign release_tag = command_tag;
    assign release_ctx = command_ctx;
    assign release_scope = command_scope;

    assign epoch_cmd_valid = command_valid & command_is_epoch & epoch_cmd_ready & ~core_reset;
    assign epoch_cmd_op = command_op == OP_ACQUIRE;
    assign epoch_cmd_tag = command_tag;

    assign error_request = command_valid & (command_op == OP_RESERVED);

    assign command_leaves = release_valid | epoch_cmd_valid | grant[SOURCE_ERROR];

    // Count outstanding releases up to their completion handshake
    assign release_accept = command_accept & (fn_cmd_op == OP_RELEASE);
    assign release_complete = handshake & (fn_cpl_op == OP_RELEASE);

    always_comb begin
        case ({release_accept, release_complete})
            2'b10: outstanding_next = outstanding + 6'd1;
            2'b01: outstanding_next = outstanding - 6'd1;
            default: outstanding_next = outstanding;
        endcase
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    assign hold_used = outstanding;

    // Stop taking commands while a command other than a release is still waiting
    assign command_blocks = command_accept ? (fn_cmd_op != OP_RELEASE)
                                           : (command_valid & ~release_valid & ~command_leaves);

    // Decode the full count from the register, since accept and completion arrive late
    assign full_next = ((outstanding == 6'd32) & ~release_complete)
                     | ((outstanding == 6'd31) & release_accept & ~release_complete);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            command_ready <= 1'b0;
        end else begin
            command_ready <= ~full_next & ~command_blocks;
        end
    end

    assign fn_cmd_ready = command_ready & port_enable;

    // Rotate priority over releases, epoch completions and errors
    assign request = {error_request, epoch_cpl_valid, release_cpl_valid};
    assign output_free = ~output_valid | fn_cpl_ready;

    always_comb begin
        grant = 3'd0;
        if (output_free) begin
            case (last_source)
                SOURCE_RELEASE: begin
                    if (request[SOURCE_EPOCH]) begin
                        grant[SOURCE_EPOCH] = 1'b1;
                    end else if (request[SOURCE_ERROR]) begin
                        grant[SOURCE_ERROR] = 1'b1;
                    end else if (request[SOURCE_RELEASE]) begin
                        grant[SOURCE_RELEASE] = 1'b1;
                    end
                end
                SOURCE_EPOCH: begin
                    if (request[SOURCE_ERROR]) begin
                        grant[SOURCE_ERROR] = 1'b1;
                    end else if (request[SOURCE_RELEASE]) begin
                        grant[SOURCE_RELEASE] = 1'b1;
                    end else if (request[SOURCE_EPOCH]) begin
                        grant[SOURCE_EPOCH] = 1'b1;
                    end
                end
                default: begin
                    if (request[SOURCE_RELEASE]) begin
                        grant[SOURCE_RELEASE] = 1'b1;
                    end else if (request[SOURCE_EPOCH]) begin
                        grant[SOURCE_EPOCH] = 1'b1;
                    end else if (request[SOURCE_ERROR]) begin
                        grant[SOURCE_ERROR] = 1'b1;
                    end
                end
            endcase
        end
    end

    assign release_cpl_ready = grant[SOURCE_RELEASE];
    assign epoch_cpl_ready = grant[SOURCE_EPOCH] & ~core_reset;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            last_source <= SOURCE_ERROR;
        end else if (grant[SOURCE_RELEASE]) begin
            last_source <= SOURCE_RELEASE;
        end else if (grant[SOURCE_EPOCH]) begin
            last_source <= SOURCE_EPOCH;
        end else if (grant[SOURCE_ERROR]) begin
            last_source <= SOURCE_ERROR;
        end
    end

    // Completion output register
    always_ff @(posedge clk) begin
        if (core_reset) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= (|grant) | (output_valid & ~fn_cpl_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            fn_cpl_op <= OP_RELEASE;
            fn_cpl_tag <= '0;
            fn_cpl_err <= 1'b0;
        end else if (grant[SOURCE_RELEASE]) begin
            fn_cpl_op <= OP_RELEASE;
            fn_cpl_tag <= release_cpl_tag;
            fn_cpl_err <= 1'b0;
        end else if (grant[SOURCE_EPOCH]) begin
            fn_cpl_op <= epoch_cpl_op;
            fn_cpl_tag <= epoch_cpl_tag;
            fn_cpl_err <= epoch_cpl_err;
        end else if (grant[SOURCE_ERROR]) begin
            fn_cpl_op <= OP_RESERVED;
            fn_cpl_tag <= command_tag;
            fn_cpl_err <= 1'b1;
        end
    end

    assign fn_cpl_valid = output_valid & port_enable;
    assign handshake = output_valid & fn_cpl_ready;

    // Events at the completion handshake
    always_ff @(posedge clk) begin
        if (core_reset) begin
            event_release <= 1'b0;
            event_acquire <= 1'b0;
            event_error <= 1'b0;
        end else begin
            event_release <= handshake & (fn_cpl_op == OP_RELEASE) & ~fn_cpl_err;
            event_acquire <= handshake & (fn_cpl_op == OP_ACQUIRE) & ~fn_cpl_err;
            event_error <= handshake & fn_cpl_err;
        end
    end

endmodule
