`timescale 1ns/1ps

module four_state_tb;

localparam LANES = 16;
localparam CHECKED = 500;

reg                clk = 0;
reg                cfg_clk = 0;
reg                rst_n = 1;
reg                cfg_rst_n = 1;
wire               pix_ready;
wire               ref_ready;
wire               out_valid;
wire               cfg_ack;
wire [8:0]         scan_out;
wire [22*LANES-1:0] out_data;
wire [31:0]        cfg_rdata;

boundary_handler #(.LANES(LANES)) dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_data  ({8*LANES{1'b0}}),
    .pix_sol   (1'b0),
    .pix_valid (1'b0),
    .pix_ready (pix_ready),
    .ref_data  ({8*LANES{1'b0}}),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (12'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
);

// 1.0 GHz core clock, 200 MHz register port clock with its own phase
always #0.5 clk = ~clk;
initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
end

integer unknown = 0;
integer samples = 0;
integer cycle;
reg     start_unknown = 0;
reg     core_done = 0;
reg     port_done = 0;

task check(input value, input [8*10-1:0] name);
    begin
        samples = samples + 1;
        if (value !== 1'b0 && value !== 1'b1) begin
            if (unknown < 10)
                $display("four_state: %0s is %b at %0t ps", name, value, $time);
            unknown = unknown + 1;
        end
    end
endtask

// Both resets fall together and each stays low for exactly two rising edges of its own
// clock. The core leaves reset three edges after rst_n is first seen high.
initial begin
    repeat (20) @(negedge clk);
    start_unknown = pix_ready === 1'bx && cfg_ack === 1'bx;
    rst_n = 0;
    cfg_rst_n = 0;
end

initial begin
    wait (!rst_n);
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    core_done = 1;
end

initial begin
    wait (!cfg_rst_n);
    repeat (4) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1;
    repeat (3) @(posedge cfg_clk);
    port_done = 1;
end

initial begin
    wait (core_done && port_done);
    for (cycle = 0; cycle < CHECKED; cycle = cycle + 1) begin
        @(negedge clk);
        check(pix_ready, "pix_ready");
        check(ref_ready, "ref_ready");
        check(out_valid, "out_valid");
        check(cfg_ack, "cfg_ack");
        for (integer chain = 0; chain < 9; chain = chain + 1)
            check(scan_out[chain], "scan_out");
    end
    $display("four_state: %0d samples over %0d clk cycles after reset, %0d unknown", samples, CHECKED, unknown);

    // a start with known outputs would prove nothing
    if (!start_unknown)
        $display("four_state: pix_ready and cfg_ack were not unknown before reset");
    if (unknown == 0 && start_unknown)
        $display("FOUR STATE PASS");
    else
        $display("FOUR STATE FAIL");
    $finish;
end

endmodule
