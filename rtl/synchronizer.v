module synchronizer #(
    parameter STAGES = 2
) (
    input               clk,
    input               d,
    output [STAGES-1:0] q
);

    reg [STAGES-1:0] chain;

    always @(posedge clk) begin
        chain <= {chain[STAGES-2:0], d};
    end

    assign q = chain;

endmodule
