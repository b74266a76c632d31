module clock_gate #(
    parameter COUNT = 1
) (
    input              clk,
    input  [COUNT-1:0] enable,
    input              reset,
    input              abort,
    input              scan_en,
    output [COUNT-1:0] gclk
);

    // reset and abort open the gate so that every register behind it takes its reset value
    genvar index;
    generate
        for (index = 0; index < COUNT; index = index + 1) begin : gen_gate
            ICGx1_ASAP7_75t_L u_icg (
                .CLK  (clk),
                .ENA  (enable[index] | reset | abort),
                .SE   (scan_en),
                .GCLK (gclk[index])
            );
        end
    endgenerate

endmodule
