module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);

reg open;

always_latch
    if (!CLK)
        open = ENA | SE;

assign GCLK = CLK & open;

endmodule
