`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

    localparam int EXTRA = 200;     // bits compared beyond the longest chain

    function automatic int longest();
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] > result) result = LENGTH[chain];
        end
        return result;
    endfunction

    localparam int CYCLES = longest() + EXTRA;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] sent [CYCLES];

    // Both clocks run at 100 MHz in shift mode.
    always #5 clock = ~clock;

`ifdef SCAN_TOP
    fhgw_top dut (
        .clk      (clock),
        .pclk     (clock),
        .rst_n    (1'b1),
        .presetn  (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    fhgw_lane dut (
        .clk      (clock),
        .rst_n    (1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // PATTERN
    // Each chain gets its own 31-bit LFSR stream, so a chain that is one flop short or long, or swapped with a
    // neighbour, mismatches about half of its bits.
    logic [30:0] lfsr [CHAINS];
    int matched [CHAINS];
    int mismatched [CHAINS];
    int first_miss [CHAINS];
    int failures;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779;
            matched[chain] = 0;
            mismatched[chain] = 0;
            first_miss[chain] = -1;
        end

        // SHIFT
        // At each falling edge the output is compared with the bit sent LENGTH cycles before, and the next bit is
        // driven. Before that bit arrives the output shows the chain's unknown contents and is not compared.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
                    if (scan_out[chain] === (sent[cycle - LENGTH[chain]][chain] ^ INVERTING[chain])) begin
                        matched[chain]++;
                    end else begin
                        mismatched[chain]++;
                        if (first_miss[chain] < 0) first_miss[chain] = cycle;
                    end
                end
                lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
                scan_in[chain] = lfsr[chain][0];
            end
            sent[cycle] = scan_in;
        end

        // RESULTS
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (LENGTH[chain] == 0) begin
                $display("FAIL chain %0d was not traced in the netlist and is not shifted", chain);
                failures++;
            end else if (mismatched[chain] > 0) begin
                $display("FAIL chain %0d of %0d flops: %0d of %0d bits wrong, first at cycle %0d", chain,
                         LENGTH[chain], mismatched[chain], matched[chain] + mismatched[chain], first_miss[chain]);
                failures++;
            end else begin
                $display("ok   chain %0d of %0d flops: %0d bits out as shifted in%s", chain, LENGTH[chain],
                         matched[chain], INVERTING[chain] ? ", inverted" : "");
            end
        end
        if (failures > 0) begin
            $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
        end
        $display("scan shift: all %0d chains passed", CHAINS);
        $finish;
    end

endmodule
