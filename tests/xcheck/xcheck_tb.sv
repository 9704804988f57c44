// Four-state control output check

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD = 1.111;
    localparam real PCLK_PERIOD = 10.0;
    localparam real RST_LOW = 44.5;
    localparam real PRESET_LOW = 40.0;
    localparam int IDLE_CYCLES = 400;
    localparam int TAIL_CYCLES = 300;
    localparam int REPORT_LIMIT = 20;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;

    logic [3:0]   l2_lookup_valid = '0;
    logic [3:0]   l2_lookup_ready;
    logic [159:0] l2_lookup_addr = '0;
    logic [3:0]   l2_inval_valid;
    logic [3:0]   l2_inval_ready = '0;
    logic [159:0] l2_inval_addr;

    logic         fn_cmd_valid = 1'b0;
    logic         fn_cmd_ready;
    logic [1:0]   fn_cmd_op = '0;
    logic [7:0]   fn_cmd_tag = '0;
    logic [5:0]   fn_cmd_ctx = '0;
    logic [1:0]   fn_cmd_scope = '0;
    logic         fn_cpl_valid;
    logic         fn_cpl_ready = 1'b0;
    logic [1:0]   fn_cpl_op;
    logic [7:0]   fn_cpl_tag;
    logic         fn_cpl_err;
    logic         fn_online;
    logic         fn_wtap_valid = 1'b0;
    logic [5:0]   fn_wtap_ctx = '0;
    logic [1:0]   fn_wtap_scope = '0;

    logic [1:0]   ln_notice_valid = '0;
    logic [1:0]   ln_notice_ready;
    logic [79:0]  ln_notice_addr = '0;
    logic         ln_ack_valid = 1'b0;
    logic [5:0]   ln_ack_ctx = '0;
    logic [1:0]   ln_ack_scope = '0;
    logic [3:0]   ln_ack_count = '0;

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    logic         scan_en = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;

    logic         checking = 1'b0;
    int           core_checks = 0;
    int           apb_checks = 0;
    int           unknowns = 0;

    avellino_rfa dut (.*);

    // Clocks
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

    // Check core outputs in mid-cycle
    always @(negedge clk) begin
        if (checking) begin
            core_checks++;
            check_known("l2_lookup_ready", 4'(l2_lookup_ready), 4);
            check_known("l2_inval_valid", 4'(l2_inval_valid), 4);
            check_known("ln_notice_ready", 4'(ln_notice_ready), 2);
            check_known("fn_cmd_ready", 4'(fn_cmd_ready), 1);
            check_known("fn_cpl_valid", 4'(fn_cpl_valid), 1);
            check_known("fn_cpl_op", 4'(fn_cpl_op), 2);
            check_known("fn_cpl_err", 4'(fn_cpl_err), 1);
            check_known("fn_online", 4'(fn_online), 1);
        end
    end

    // Check APB outputs in mid-cycle
    always @(negedge pclk) begin
        if (checking) begin
            apb_checks++;
            check_known("apb_pready", 4'(apb_pready), 1);
            check_known("apb_pslverr", 4'(apb_pslverr), 1);
        end
    end

    task automatic check_known(input string name, input logic [3:0] value, input int width);
        string bits;
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
            bits = {bits, $sformatf("%b", value[i])};
        end
        if ($isunknown(value & 4'((1 << width) - 1))) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT) begin
                $display("xcheck: %0.3f ns: %s is %s", $realtime, name, bits);
            end
        end
    endtask

    // Drive inputs well after the clock edge
    task automatic core_step();
        @(posedge clk);
        #0.2;
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) core_step();
    endtask

    task automatic send_command(input logic [1:0] op, input logic [7:0] tag, input logic [5:0] ctx,
                                input logic [1:0] scope);
        fn_cmd_valid = 1'b1;
        fn_cmd_op = op;
        fn_cmd_tag = tag;
        fn_cmd_ctx = ctx;
        fn_cmd_scope = scope;
        do @(negedge clk); while (fn_cmd_ready !== 1'b1);
        core_step();
        fn_cmd_valid = 1'b0;
    endtask

    task automatic send_taps(input logic [5:0] ctx, input logic [1:0] scope, input int count);
        fn_wtap_ctx = ctx;
        fn_wtap_scope = scope;
        repeat (count) begin
            fn_wtap_valid = 1'b1;
            core_step();
            fn_wtap_valid = 1'b0;
            core_step();
        end
    endtask

    task automatic send_ack(input logic [5:0] ctx, input logic [1:0] scope, input logic [3:0] count);
        ln_ack_valid = 1'b1;
        ln_ack_ctx = ctx;
        ln_ack_scope = scope;
        ln_ack_count = count;
        core_step();
        ln_ack_valid = 1'b0;
    endtask

    task automatic send_notices(input logic [39:0] first, input logic [39:0] second);
        ln_notice_valid = 2'b11;
        ln_notice_addr = {second, first};
        while (ln_notice_valid != 2'b00) begin
            @(negedge clk);
            ln_notice_valid = ln_notice_valid & ~ln_notice_ready;
            core_step();
        end
    endtask

    task automatic send_lookups(input logic [39:0] base);
        l2_lookup_valid = 4'b1111;
        for (int lane = 0; lane < 4; lane++) begin
            l2_lookup_addr[40*lane +: 40] = base + 40'(lane * 64);
        end
        while (l2_lookup_valid != 4'b0000) begin
            @(negedge clk);
            l2_lookup_valid = l2_lookup_valid & ~l2_lookup_ready;
            core_step();
        end
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        #0.5;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #0.5;
        apb_penable = 1'b1;
        do @(negedge pclk); while (apb_pready !== 1'b1);
        $display("xcheck: apb %s 0x%03h done, pslverr %b", write ? "write" : "read", address, apb_pslverr);
        @(posedge pclk);
        #0.5;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Apply both resets at their minimum length
    initial begin
        $display("xcheck: rst_n low for %0.1f ns, presetn low for %0.1f ns", RST_LOW, PRESET_LOW);
        fork
            #PRESET_LOW presetn = 1'b1;
            #RST_LOW rst_n = 1'b1;
        join
        checking = 1'b1;
        $display("xcheck: %0.3f ns: both resets released, checking every cycle", $realtime);

        // Idle with every ready low
        wait_core(IDLE_CYCLES);
        $display("xcheck: %0d idle cycles done, fn_online %b, l2_lookup_ready %b", IDLE_CYCLES, fn_online,
                 l2_lookup_ready);

        // Accept invalidations and completions
        l2_inval_ready = 4'b1111;
        fn_cpl_ready = 1'b1;

        // Enable the filter and the counters
        apb_access(1'b1, 12'h000, 32'h0000_0003);
        apb_access(1'b1, 12'h008, 32'h1234_5678);

        // Run register and core traffic side by side
        fork
            begin
                apb_access(1'b0, 12'h004, 32'h0);
                apb_access(1'b1, 12'h004, 32'hFFFF_FFFF);
                apb_access(1'b0, 12'hFFC, 32'h0);
            end
            begin
                send_taps(6'd3, 2'd1, 5);
                send_command(2'd0, 8'h11, 6'd3, 2'd1);
                $display("xcheck: release sent");
                send_notices(40'h12_3456_7800, 40'h00_00AB_CD40);
                send_ack(6'd3, 2'd1, 4'd5);
                send_command(2'd1, 8'h12, 6'd0, 2'd0);
                $display("xcheck: acquire sent");
                wait_core(20);
                send_lookups(40'h12_3456_7800);
                send_lookups(40'h00_00AB_CD40);
                $display("xcheck: lookups sent");

                // Stall completions for a few cycles
                fn_cpl_ready = 1'b0;
                send_command(2'd2, 8'h13, 6'd0, 2'd0);
                send_command(2'd3, 8'h14, 6'd0, 2'd0);
                wait_core(8);
                fn_cpl_ready = 1'b1;
                $display("xcheck: walk end and reserved op sent");
                send_command(2'd2, 8'h15, 6'd0, 2'd0);
            end
        join

        // Let the sweep and completions drain
        wait_core(TAIL_CYCLES);
        checking = 1'b0;

        $display("xcheck: checked %0d clk cycles and %0d pclk cycles, %0d unknown values", core_checks,
                 apb_checks, unknowns);
        if (unknowns == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknown control output values after reset", unknowns);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5000;
        $display("XCHECK FAIL: watchdog at %0.1f ns, traffic did not finish, %0d unknown values so far", $realtime,
                 unknowns);
        $finish;
    end

endmodule
