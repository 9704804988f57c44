// APB3 slave interface

module rfa_apb_slave (
    input  logic        pclk,
    input  logic        apb_reset,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [9:0]  apb_word_address,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        request_valid,
    output logic [9:0]  request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        response_valid,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        core_reset
);

    logic pready_register;
    logic pslverr_register;

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        REQUEST,
        RESPOND
    } apb_state_t;

    apb_state_t state;
    apb_state_t state_next;

    logic response_seen;
    logic core_reset_seen;
    logic start;
    logic raise_request;
    logic drop_request;
    logic respond;
    logic respond_error;

    // Synchronize core handshake and reset
    rfa_sync u_response_sync (
        .clk      (pclk),
        .data_in  (response_valid),
        .data_out (response_seen)
    );

    rfa_sync u_core_reset_sync (
        .clk      (pclk),
        .data_in  (core_reset),
        .data_out (core_reset_seen)
    );

    // Decide the next step
    assign start = (state == IDLE) & apb_psel;

    always_comb begin
        state_next = state;
        raise_request = 1'b0;
        drop_request = 1'b0;
        respond = 1'b0;
        respond_error = 1'b0;
        case (state)
            IDLE: begin
                if (apb_psel & ~core_reset_seen & ~response_seen) begin
                    raise_request = 1'b1;
                    state_next = REQUEST;
                end else if (apb_psel) begin
                    state_next = PENDING;
                end
            end
            PENDING: begin
                if (core_reset_seen & apb_penable) begin
                    respond = 1'b1;
                    respond_error = 1'b1;
                    state_next = RESPOND;
                end else if (~core_reset_seen & ~response_seen) begin
                    raise_request = 1'b1;
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (core_reset_seen) begin
                    drop_request = 1'b1;
                    respond = 1'b1;
                    respond_error = 1'b1;
                    state_next = RESPOND;
                end else if (response_seen) begin
                    drop_request = 1'b1;
                    respond = 1'b1;
                    respond_error = response_error;
                    state_next = RESPOND;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Update state and handshake
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            state <= IDLE;
            request_valid <= 1'b0;
        end else begin
            state <= state_next;
            if (raise_request) begin
                request_valid <= 1'b1;
            end else if (drop_request) begin
                request_valid <= 1'b0;
            end
        end
    end

    // Hold the request while it crosses
    always_ff @(posedge pclk) begin
        if (start) begin
            request_address <= apb_word_address;
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    // Drive the bus response
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            pready_register <= 1'b0;
            pslverr_register <= 1'b0;
            apb_prdata <= '0;
        end else begin
            pready_register <= respond;
            pslverr_register <= respond_error;
            apb_prdata <= response_data & {32{respond & ~respond_error & ~request_write}};
        end
    end

    // Hold the response off while the APB side is in reset
    assign apb_pready = pready_register & ~apb_reset;
    assign apb_pslverr = pslverr_register & ~apb_reset;

endmodule
