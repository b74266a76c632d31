module neighbor_select #(
    parameter LANES = 16,
    parameter D = 4
) (
    input                          clk,
    input                          reset,
    input                          abort,
    input                          scan_en,
    input  [(LANES+1)/2-1:0]       enable_pair,
    input                          enable_control,
    input  [6:0]                   period,
    input  [8*LANES*(2*D+1)-1:0]   window,
    input                          centre_valid,
    input  [7:0]                   centre_group,
    input                          centre_odd,
    input                          centre_first,
    output [8*LANES-1:0]           pixel,
    output [8*LANES-1:0]           left,
    output [8*LANES-1:0]           right,
    output [LANES-1:0]             left_valid,
    output [LANES-1:0]             right_valid,
    output reg                     valid,
    output reg [7:0]               group,
    output reg                     odd,
    output reg                     first
);

    localparam PAIRS = (LANES + 1) / 2;
    localparam SOURCE = LANES + 56;
    localparam WIDTH1 = LANES + 15;
    localparam WIDTH2 = LANES + 3;
    localparam PADDED = WIDTH1 + 48;
    localparam CENTRE = D * LANES;
    localparam LEFT_BASE = CENTRE - 64;
    localparam RIGHT_BASE = CENTRE + 8;
    localparam [12:0] LANE_COUNT = LANES;
    localparam [12:0] LINE_PIXELS = 256 * LANES;

    // the shift amounts only change between swaths
    wire [6:0] left_amount = 7'd64 - period;
    wire [6:0] right_amount = period - 7'd8;
    reg [5:0] left_shift;
    reg [5:0] right_shift;

    always @(posedge clk) begin
        left_shift <= left_amount[5:0];
        right_shift <= right_amount[5:0];
    end

    // left neighbours start at centre - 64, right ones at centre + 8
    wire [8*PADDED-1:0] left_source = {{8*(PADDED-SOURCE){1'b0}}, window[8*LEFT_BASE +: 8*SOURCE]};
    wire [8*PADDED-1:0] right_source = {{8*(PADDED-SOURCE){1'b0}}, window[8*RIGHT_BASE +: 8*SOURCE]};

    wire [PAIRS-1:0] pair_clk;
    wire control_clk;

    wire [8*WIDTH1-1:0] left_stage1;
    wire [8*WIDTH1-1:0] right_stage1;
    wire [8*WIDTH2-1:0] left_stage2;
    wire [8*WIDTH2-1:0] right_stage2;

    clock_gate #(.COUNT(PAIRS)) u_pair_gate (
        .clk     (clk),
        .enable  (enable_pair),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (pair_clk)
    );

    genvar element;
    genvar lane;
    generate
        // shift by whole groups
        for (element = 0; element < WIDTH1; element = element + 1) begin : gen_stage1
            reg [7:0] left_q;
            reg [7:0] right_q;

            always @(posedge pair_clk[(element/2) % PAIRS]) begin
                left_q <= left_source[8*(element + 16*left_shift[5:4]) +: 8];
                right_q <= right_source[8*(element + 16*right_shift[5:4]) +: 8];
            end

            assign left_stage1[8*element +: 8] = left_q;
            assign right_stage1[8*element +: 8] = right_q;
        end

        // shift by 0, 4, 8 or 12 pixels
        for (element = 0; element < WIDTH2; element = element + 1) begin : gen_stage2
            reg [7:0] left_q;
            reg [7:0] right_q;

            always @(posedge pair_clk[(element/2) % PAIRS]) begin
                left_q <= left_stage1[8*(element + 4*left_shift[3:2]) +: 8];
                right_q <= right_stage1[8*(element + 4*right_shift[3:2]) +: 8];
            end

            assign left_stage2[8*element +: 8] = left_q;
            assign right_stage2[8*element +: 8] = right_q;
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg [7:0] left_q;
            reg [7:0] right_q;
            reg [7:0] pixel_1;
            reg [7:0] pixel_2;
            reg [7:0] pixel_3;
            reg [2:0] left_valid_q;
            reg [2:0] right_valid_q;

            wire [12:0] position = {5'd0, centre_group} * LANE_COUNT + lane;

            always @(posedge pair_clk[lane/2]) begin
                left_q <= left_stage2[8*(lane + {30'd0, left_shift[1:0]}) +: 8];
                right_q <= right_stage2[8*(lane + {30'd0, right_shift[1:0]}) +: 8];
                pixel_1 <= window[8*(CENTRE+lane) +: 8];
                pixel_2 <= pixel_1;
                pixel_3 <= pixel_2;
                left_valid_q <= {left_valid_q[1:0], position >= {6'd0, period}};
                right_valid_q <= {right_valid_q[1:0], position + {6'd0, period} < LINE_PIXELS};
            end

            assign left[8*lane +: 8] = left_q;
            assign right[8*lane +: 8] = right_q;
            assign pixel[8*lane +: 8] = pixel_3;
            assign left_valid[lane] = left_valid_q[2];
            assign right_valid[lane] = right_valid_q[2];
        end
    endgenerate

    // group tags
    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (enable_control),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    reg valid_1;
    reg valid_2;
    reg [7:0] group_1;
    reg [7:0] group_2;
    reg odd_1;
    reg odd_2;
    reg first_1;
    reg first_2;

    always @(posedge control_clk) begin
        if (reset | abort) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid <= 1'b0;
        end else begin
            valid_1 <= centre_valid;
            valid_2 <= valid_1;
            valid <= valid_2;
        end
    end

    always @(posedge control_clk) begin
        group_1 <= centre_group;
        group_2 <= group_1;
        group <= group_2;
        odd_1 <= centre_odd;
        odd_2 <= odd_1;
        odd <= odd_2;
        first_1 <= centre_first;
        first_2 <= first_1;
        first <= first_2;
    end

endmodule
