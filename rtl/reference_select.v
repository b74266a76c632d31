module reference_select #(
    parameter LANES = 16
) (
    input                     clk,
    input                     reset,
    input                     abort,
    input                     scan_en,
    input  [(LANES+1)/2-1:0]  enable_pair,
    input                     enable_control,
    input  [8*LANES-1:0]      pixel_in,
    input  [8*LANES-1:0]      left_in,
    input  [8*LANES-1:0]      right_in,
    input                     valid_in,
    input                     first_in,
    input  [3:0]              region_in,
    input  [1:0]              previous_locks,
    input  [8*LANES-1:0]      map_word,
    input  [8*LANES-1:0]      die_word,
    output [22*LANES-1:0]     result,
    output reg                result_valid
);

    localparam PAIRS = (LANES + 1) / 2;

    wire [PAIRS-1:0] pair_clk;
    wire control_clk;

    reg valid;
    reg first;
    reg [3:0] region;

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
            reg [7:0] pixel;
            reg [7:0] left;
            reg [7:0] right;
            reg [21:0] word;

            // mode from the stored match bits and effective locks of line n - 1
            wire usable_left = previous_locks[0] & map_word[8*lane+7];
            wire usable_right = previous_locks[1] & map_word[8*lane+6];
            wire [1:0] mode = first ? 2'd3 : {~usable_left, ~usable_right};
            wire [8:0] sum = {1'b0, left} + {1'b0, right} + 9'd1;
            wire [7:0] reference = (mode == 2'd0) ? sum[8:1] :
                                   (mode == 2'd1) ? left :
                                   (mode == 2'd2) ? right :
                                   die_word[8*lane +: 8];

            always @(posedge pair_clk[lane/2]) begin
                pixel <= pixel_in[8*lane +: 8];
                left <= left_in[8*lane +: 8];
                right <= right_in[8*lane +: 8];
                word <= {pixel, reference, mode, region};
            end

            assign result[22*lane +: 22] = word;
        end
    endgenerate

    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (enable_control),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset | abort) begin
            valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            valid <= valid_in;
            result_valid <= valid;
        end
    end

    always @(posedge control_clk) begin
        first <= first_in;
        region <= region_in;
    end

endmodule
