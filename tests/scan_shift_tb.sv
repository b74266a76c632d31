`timescale 1ns/1ps

module scan_shift_tb;

localparam CHAINS = 9;
localparam CHECKED = 256;
localparam DEPTH = 4096;

reg        clk = 0;
reg        cfg_clk = 0;
reg  [8:0] scan_in = 0;
wire [8:0] scan_out;

// Functional inputs are left open, which the two-state simulation reads as 0.
boundary_handler dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

// shift clocks, 10 ns each
always #5 clk = ~clk;
always #5 cfg_clk = ~cfg_clk;

integer length [0:CHAINS-1];
integer polarity [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer first_miss [0:CHAINS-1];
reg     sent [0:CHAINS-1][0:DEPTH-1];

integer chain;
integer cycle;
integer cycles;
integer failed;
reg [15:0] lfsr;
reg expected;

initial begin
    failed = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
            !$value$plusargs($sformatf("polarity%0d=%%d", chain), polarity[chain])) begin
            $display("scan_shift: chain %0d has no length or polarity", chain);
            length[chain] = 0;
            polarity[chain] = 0;
            failed = 1;
        end
        if (length[chain] + CHECKED > DEPTH) begin
            $display("scan_shift: chain %0d is longer than the testbench allows", chain);
            length[chain] = DEPTH - CHECKED;
            failed = 1;
        end
        if (length[chain] + CHECKED > cycles)
            cycles = length[chain] + CHECKED;
        mismatches[chain] = 0;
        first_miss[chain] = -1;
    end

    // one pseudo-random pattern per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
            sent[chain][cycle] = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
    end

    // Compare at the falling edge, before the next bit is driven. The bit driven at
    // falling edge n appears at scan_out at falling edge n + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
                expected = sent[chain][cycle - length[chain]] ^ polarity[chain][0];
                if (scan_out[chain] !== expected) begin
                    if (first_miss[chain] < 0)
                        first_miss[chain] = cycle;
                    mismatches[chain] = mismatches[chain] + 1;
                end
            end
            scan_in[chain] = sent[chain][cycle];
        end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mismatches[chain] == 0)
            $display("scan_shift: chain %0d pass, %0d registers, %0d bits checked",
                     chain, length[chain], CHECKED);
        else begin
            $display("scan_shift: chain %0d FAIL, %0d registers, %0d of %0d bits wrong, first at cycle %0d",
                     chain, length[chain], mismatches[chain], CHECKED, first_miss[chain]);
            failed = 1;
        end
    end
    $display("scan_shift: %0d cycles at 10 ns", cycles);
    if (failed)
        $display("SCAN FAIL");
    else
        $display("SCAN PASS");
    $finish;
end

endmodule
