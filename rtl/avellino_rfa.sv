// avellino_rfa top level

module avellino_rfa #(
    parameter int BANK_QUEUE_DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic [3:0]   l2_lookup_valid,
    output logic [3:0]   l2_lookup_ready,
    input  logic [159:0] l2_lookup_addr,
    output logic [3:0]   l2_inval_valid,
    input  logic [3:0]   l2_inval_ready,
    output logic [159:0] l2_inval_addr,

    input  logic         fn_cmd_valid,
    output logic         fn_cmd_ready,
    input  logic [1:0]   fn_cmd_op,
    input  logic [7:0]   fn_cmd_tag,
    input  logic [5:0]   fn_cmd_ctx,
    input  logic [1:0]   fn_cmd_scope,
    output logic         fn_cpl_valid,
    input  logic         fn_cpl_ready,
    output logic [1:0]   fn_cpl_op,
    output logic [7:0]   fn_cpl_tag,
    output logic         fn_cpl_err,
    output logic         fn_online,
    input  logic         fn_wtap_valid,
    input  logic [5:0]   fn_wtap_ctx,
    input  logic [1:0]   fn_wtap_scope,

    input  logic [1:0]   ln_notice_valid,
    output logic [1:0]   ln_notice_ready,
    input  logic [79:0]  ln_notice_addr,
    input  logic         ln_ack_valid,
    input  logic [5:0]   ln_ack_ctx,
    input  logic [1:0]   ln_ack_scope,
    input  logic [3:0]   ln_ack_count,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    logic        core_reset;
    logic        port_enable;

    logic        epoch_cmd_valid;
    logic        epoch_cmd_op;
    logic [7:0]  epoch_cmd_tag;
    logic        epoch_cmd_ready;
    logic        epoch_cpl_valid;
    logic [1:0]  epoch_cpl_op;
    logic [7:0]  epoch_cpl_tag;
    logic        epoch_cpl_err;
    logic        epoch_cpl_ready;

    logic [39:0] cfg_seed;
    logic        cfg_filter_enable;
    logic        cfg_seed_write;

    logic        event_release;
    logic        event_acquire;
    logic        event_error;
    logic [1:0]  event_notice;
    logic [3:0]  event_lookup;
    logic [3:0]  event_inval;

    logic [5:0]  hold_used;
    logic        status_epoch;
    logic [2:0]  status_state;
    logic [1:0]  status_all_hit;

    // Core reset synchronizer
    rfa_reset_sync u_core_reset (
        .clk        (clk),
        .reset_n    (rst_n),
        .reset       (core_reset),
        .port_enable (port_enable)
    );

    // Release side
    rfa_fence u_fence (
        .clk             (clk),
        .core_reset      (core_reset),
        .port_enable     (port_enable),
        .scan_en         (scan_en),
        .fn_cmd_valid    (fn_cmd_valid),
        .fn_cmd_ready    (fn_cmd_ready),
        .fn_cmd_op       (fn_cmd_op),
        .fn_cmd_tag      (fn_cmd_tag),
        .fn_cmd_ctx      (fn_cmd_ctx),
        .fn_cmd_scope    (fn_cmd_scope),
        .fn_cpl_valid    (fn_cpl_valid),
        .fn_cpl_ready    (fn_cpl_ready),
        .fn_cpl_op       (fn_cpl_op),
        .fn_cpl_tag      (fn_cpl_tag),
        .fn_cpl_err      (fn_cpl_err),
        .fn_online       (fn_online),
        .fn_wtap_valid   (fn_wtap_valid),
        .fn_wtap_ctx     (fn_wtap_ctx),
        .fn_wtap_scope   (fn_wtap_scope),
        .ln_ack_valid    (ln_ack_valid),
        .ln_ack_ctx      (ln_ack_ctx),
        .ln_ack_scope    (ln_ack_scope),
        .ln_ack_count    (ln_ack_count),
        .epoch_cmd_valid (epoch_cmd_valid),
        .epoch_cmd_op    (epoch_cmd_op),
        .epoch_cmd_tag   (epoch_cmd_tag),
        .epoch_cmd_ready (epoch_cmd_ready),
        .epoch_cpl_valid (epoch_cpl_valid),
        .epoch_cpl_op    (epoch_cpl_op),
        .epoch_cpl_tag   (epoch_cpl_tag),
        .epoch_cpl_err   (epoch_cpl_err),
        .epoch_cpl_ready (epoch_cpl_ready),
        .event_release   (event_release),
        .event_acquire   (event_acquire),
        .event_error     (event_error),
        .hold_used       (hold_used)
    );

    // Filter side
    rfa_filter #(
        .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
    ) u_filter (
        .clk               (clk),
        .core_reset        (core_reset),
        .port_enable       (port_enable),
        .scan_en           (scan_en),
        .cfg_seed          (cfg_seed),
        .cfg_filter_enable (cfg_filter_enable),
        .cfg_seed_write    (cfg_seed_write),
        .l2_lookup_valid   (l2_lookup_valid),
        .l2_lookup_ready   (l2_lookup_ready),
        .l2_lookup_addr    (l2_lookup_addr),
        .l2_inval_valid    (l2_inval_valid),
        .l2_inval_ready    (l2_inval_ready),
        .l2_inval_addr     (l2_inval_addr),
        .ln_notice_valid   (ln_notice_valid),
        .ln_notice_ready   (ln_notice_ready),
        .ln_notice_addr    (ln_notice_addr),
        .epoch_cmd_valid   (epoch_cmd_valid),
        .epoch_cmd_op      (epoch_cmd_op),
        .epoch_cmd_tag     (epoch_cmd_tag),
        .epoch_cmd_ready   (epoch_cmd_ready),
        .epoch_cpl_valid   (epoch_cpl_valid),
        .epoch_cpl_op      (epoch_cpl_op),
        .epoch_cpl_tag     (epoch_cpl_tag),
        .epoch_cpl_err     (epoch_cpl_err),
        .epoch_cpl_ready   (epoch_cpl_ready),
        .event_notice      (event_notice),
        .event_lookup      (event_lookup),
        .event_inval       (event_inval),
        .status_epoch      (status_epoch),
        .status_state      (status_state),
        .status_all_hit    (status_all_hit)
    );

    // Register file
    rfa_regs u_regs (
        .pclk              (pclk),
        .presetn           (presetn),
        .clk               (clk),
        .core_reset        (core_reset),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .cfg_seed          (cfg_seed),
        .cfg_filter_enable (cfg_filter_enable),
        .cfg_seed_write    (cfg_seed_write),
        .event_release     (event_release),
        .event_acquire     (event_acquire),
        .event_error       (event_error),
        .event_notice      (event_notice),
        .event_lookup      (event_lookup),
        .event_inval       (event_inval),
        .status_online     (fn_online),
        .status_epoch      (status_epoch),
        .status_state      (status_state),
        .status_all_hit    (status_all_hit),
        .hold_used         (hold_used)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
