// Reset synchronizer

module rfa_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset,
    output logic port_enable
);

    logic reset_n_sync;
    logic reset_register;
    logic port_register;

    rfa_sync u_sync (
        .clk      (clk),
        .data_in  (reset_n),
        .data_out (reset_n_sync)
    );

    // The register drives the whole domain, so the synchronizer output sees a single load.
    always_ff @(posedge clk) begin
        reset_register <= ~reset_n_sync;
    end

    // Gate the ready and valid outputs from a register of their own, so that they stay off the reset tree.
    always_ff @(posedge clk) begin
        port_register <= reset_n_sync;
    end

    assign reset = reset_register;
    assign port_enable = port_register;

endmodule
