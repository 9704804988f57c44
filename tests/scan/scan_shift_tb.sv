// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real CLK_PERIOD = 1.111;
    localparam real PCLK_PERIOD = 10.0;
    localparam int EXTRA_BITS = 64;
    localparam int MAX_SHIFTS = 16384;

    logic       clk = 1'b0;
    logic       pclk = 1'b0;
    logic       scan_en = 1'b1;
    logic [8:0] scan_in = '0;
    logic [8:0] scan_out;

    int         length [9];
    bit         invert [9];
    int         compared [9];
    int         mismatches [9];

    // Only the scan ports are connected, because shifting never reads the functional inputs.
    avellino_rfa dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .pclk     (pclk),
        .presetn  (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Clocks
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

    logic [15:0] lfsr [9];
    bit          sent [9][MAX_SHIFTS];
    int          sent_count [9];

    // Send the next pattern bit of a chain from a 16-bit LFSR
    function automatic bit next_bit(input int chain);
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][sent_count[chain]] = lfsr[chain][0];
        sent_count[chain]++;
        return lfsr[chain][0];
    endfunction

    // Shift a group of chains on one clock
    task automatic shift_chains(input int first, input int last, input bit on_pclk);
        int cycles;
        cycles = 0;
        for (int chain = first; chain <= last; chain++) begin
            cycles = (length[chain] > cycles) ? length[chain] : cycles;
        end
        cycles += EXTRA_BITS;
        for (int k = 0; k < cycles; k++) begin
            if (on_pclk) @(negedge pclk);
            else @(negedge clk);

            // Compare the bit that entered length shifts ago
            for (int chain = first; chain <= last; chain++) begin
                if (k >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (sent[chain][k - length[chain]] ^ invert[chain])) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("scan: chain %0d shift %0d: scan_out %b, expected %b", chain, k,
                                     scan_out[chain], sent[chain][k - length[chain]] ^ invert[chain]);
                        end
                    end
                end
            end

            // Drive the next bit
            for (int chain = first; chain <= last; chain++) begin
                scan_in[chain] = next_bit(chain);
            end
        end
    endtask

    initial begin
        int failed;

        // Read the chain list
        for (int chain = 0; chain < 9; chain++) begin
            int shifts;
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), shifts) ||
                !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("SCAN FAIL: no length or polarity for chain %0d", chain);
                $finish;
            end
            length[chain] = shifts;
            if (length[chain] + EXTRA_BITS > MAX_SHIFTS) begin
                $display("SCAN FAIL: chain %0d is longer than the bench allows (%0d)", chain, MAX_SHIFTS - EXTRA_BITS);
                $finish;
            end
            invert[chain] = value[0];
            lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
            if (invert[chain]) begin
                $display("scan: chain %0d expects %0d shifts, inverted", chain, length[chain]);
            end else begin
                $display("scan: chain %0d expects %0d shifts, not inverted", chain, length[chain]);
            end
        end

        // Shift every chain with scan_en held high
        fork
            shift_chains(0, 7, 1'b0);
            shift_chains(8, 8, 1'b1);
        join

        failed = 0;
        for (int chain = 0; chain < 9; chain++) begin
            $display("scan: chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of 9 chains", failed);
        end
        $finish;
    end

endmodule
