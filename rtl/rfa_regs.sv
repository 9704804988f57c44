// Register file

module rfa_regs (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        clk,
    input  logic        core_reset,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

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

    logic        apb_reset;

    logic        request_valid;
    logic [9:0]  request_address;
    logic        request_write;
    logic [31:0] request_data;
    logic        response_valid;
    logic [31:0] response_data;
    logic        response_error;

    // APB reset synchronizer
    rfa_reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_n     (presetn),
        .reset       (apb_reset),
        .port_enable ()
    );

    // APB side
    rfa_apb_slave u_apb_slave (
        .pclk             (pclk),
        .apb_reset        (apb_reset),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_word_address (apb_paddr[11:2]),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .request_valid    (request_valid),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .response_valid   (response_valid),
        .response_data    (response_data),
        .response_error   (response_error),
        .core_reset       (core_reset)
    );

    // Core side
    rfa_config u_config (
        .clk               (clk),
        .core_reset        (core_reset),
        .request_valid     (request_valid),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_data      (request_data),
        .response_valid    (response_valid),
        .response_data     (response_data),
        .response_error    (response_error),
        .cfg_seed          (cfg_seed),
        .cfg_filter_enable (cfg_filter_enable),
        .cfg_seed_write    (cfg_seed_write),
        .event_release     (event_release),
        .event_acquire     (event_acquire),
        .event_error       (event_error),
        .event_notice      (event_notice),
        .event_lookup      (event_lookup),
        .event_inval       (event_inval),
        .status_online     (status_online),
        .status_epoch      (status_epoch),
        .status_state      (status_state),
        .status_all_hit    (status_all_hit),
        .hold_used         (hold_used)
    );

endmodule
