// Register access handshake checker
`timescale 1ns/1ps

module rfa_handshake_checker (
    input logic        pclk,
    input logic        clk,
    input logic        apb_reset,
    input logic        core_reset,
    input logic        request_valid,
    input logic [9:0]  request_address,
    input logic        request_write,
    input logic [31:0] request_data,
    input logic        response_valid,
    input logic [31:0] response_data,
    input logic        response_error
);

    // The checks are procedural because the bench is built without --assert, so a concurrent
    // assertion would never be evaluated. Each one compares a signal with its value just before the edge.
    logic [1:0]  acknowledge_sync;
    logic [1:0]  core_reset_sync;
    int unsigned pclk_edges;
    logic        last_request;
    logic        last_acknowledge;
    logic        last_acknowledge_seen;
    logic        last_core_reset_seen;
    logic        last_apb_reset;
    logic [42:0] last_fields;
    int unsigned clk_edges;
    logic        last_response;
    logic [32:0] last_response_fields;

    function automatic void handshake_fail(input string message);
        avellino_rfa_tb.model.fail($sformatf("register handshake: %s", message));
    endfunction

    // Request side
    always @(posedge pclk) begin
        if (pclk_edges > 3) begin
            // Drop the request only after two pclk flops have seen the acknowledge, or in either reset
            if (last_request && !request_valid && !last_acknowledge_seen && !last_core_reset_seen && !last_apb_reset) begin
                handshake_fail("request_valid fell before the acknowledge was seen");
            end

            // Hold the request fields while the request or the acknowledge is high
            if ((last_request || last_acknowledge) && {request_address, request_write, request_data} != last_fields) begin
                handshake_fail($sformatf("request fields changed from %h to %h while request_valid %b, response_valid %b",
                                         last_fields, {request_address, request_write, request_data}, last_request, last_acknowledge));
            end
        end

        // Mirror the acknowledge and core reset synchronizers
        acknowledge_sync <= {acknowledge_sync[0], response_valid};
        core_reset_sync <= {core_reset_sync[0], core_reset};

        last_request <= request_valid;
        last_acknowledge <= response_valid;
        last_acknowledge_seen <= acknowledge_sync[1];
        last_core_reset_seen <= core_reset_sync[1];
        last_apb_reset <= apb_reset;
        last_fields <= {request_address, request_write, request_data};
        pclk_edges <= pclk_edges + 1;
    end

    // Response side
    always @(posedge clk) begin
        // Hold the response data and error while the acknowledge is high
        if (clk_edges > 3 && last_response && {response_data, response_error} != last_response_fields) begin
            handshake_fail($sformatf("response fields changed from %h to %h while response_valid was high",
                                     last_response_fields, {response_data, response_error}));
        end

        last_response <= response_valid;
        last_response_fields <= {response_data, response_error};
        clk_edges <= clk_edges + 1;
    end

    initial begin
        pclk_edges = 0;
        clk_edges = 0;
    end

endmodule

bind rfa_regs rfa_handshake_checker u_handshake_checker (
    .pclk            (pclk),
    .clk             (clk),
    .apb_reset       (apb_reset),
    .core_reset      (core_reset),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_error  (response_error)
);
