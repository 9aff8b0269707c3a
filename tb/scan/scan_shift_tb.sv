// Shifts known patterns through every scan chain of a routed netlist and compares each scan output with its input
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int PATTERN_BITS = 192;
    localparam int CYCLES = LONGEST + PATTERN_BITS;

    logic scan_clk = 1'b0;
    logic [SCAN_PORTS-1:0] scan_in = '0;
    wire [SCAN_PORTS-1:0] scan_out;

    `SCAN_DUT

    always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

    // Pattern: alternating bits, then a walking one and a walking zero, each with room on both sides. Chains get
    // the pattern at different offsets, so that neighbours never carry the same bit.
    function automatic logic pattern_bit(int chain, int cycle);
        int index = cycle - 3 * chain;
        if (index < 0) return 1'b0;
        if (index < 64) return index[0];
        if (index < 128) return index == 96;
        if (index < PATTERN_BITS) return index != 160;
        return index[1] ^ index[3];
    endfunction

    int mismatches [CHAINS];
    int first_bad [CHAINS];

    initial begin
        int failed_chains;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            first_bad[chain] = -1;
        end

        // The clock rises at 5 ns and every 10 ns after. Each cycle drives 2 ns after a rising edge and samples 1 ns
        // before the next one.
        #7.0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[CHAIN_BIT[chain]] = pattern_bit(chain, cycle);
            #(PERIOD_NS - 3.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                logic seen;
                if (cycle < CHAIN_CYCLES[chain]) continue;
                expected = pattern_bit(chain, cycle - CHAIN_CYCLES[chain]) ^ CHAIN_INVERTS[chain];
                seen = scan_out[CHAIN_BIT[chain]];
                if (seen !== expected) begin
                    if (mismatches[chain] == 0) first_bad[chain] = cycle;
                    mismatches[chain]++;
                end
            end
            #3.0;
        end

        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int checked = CYCLES - CHAIN_CYCLES[chain];
            if (mismatches[chain] == 0) begin
                $display("chain %0d: %0d cycles, %0d bits checked, ok", CHAIN_BIT[chain], CHAIN_CYCLES[chain], checked);
            end else begin
                failed_chains++;
                $display("chain %0d: %0d cycles, %0d of %0d bits wrong from cycle %0d, FAIL", CHAIN_BIT[chain],
                         CHAIN_CYCLES[chain], mismatches[chain], checked, first_bad[chain]);
            end
        end
        if (failed_chains > 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
