module output_stage #(
    parameter LANES = 16
) (
    input                    clk,
    input                    reset,
    input                    abort,
    input                    scan_en,
    input  [(LANES+1)/2-1:0] enable_pair,
    input                    enable_control,
    input  [22*LANES-1:0]    result,
    input                    result_valid,
    output [22*LANES-1:0]    out_data,
    output reg               out_valid
);

    localparam PAIRS = (LANES + 1) / 2;

    wire [PAIRS-1:0] pair_clk;

    clock_gate #(.COUNT(PAIRS)) u_pair_gate (
        .clk     (clk),
        .enable  (enable_pair),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (pair_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg [21:0] word;

            always @(posedge pair_clk[lane/2]) begin
                word <= result[22*lane +: 22];
            end

            assign out_data[22*lane +: 22] = word;
        end
    endgenerate

    // valid drops on every cycle without enable so that a held group is sent once
    always @(posedge clk) begin
        if (reset | abort)
            out_valid <= 1'b0;
        else
            out_valid <= enable_control & result_valid;
    end

endmodule
