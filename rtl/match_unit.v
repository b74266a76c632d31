module match_unit #(
    parameter LANES = 16
) (
    input                    clk,
    input                    reset,
    input                    abort,
    input                    scan_en,
    input  [(LANES+1)/2-1:0] enable_pair,
    input                    enable_control,
    input  [8*LANES-1:0]     pixel_in,
    input  [8*LANES-1:0]     left_in,
    input  [8*LANES-1:0]     right_in,
    input  [LANES-1:0]       left_valid_in,
    input  [LANES-1:0]       right_valid_in,
    input                    valid_in,
    input  [7:0]             group_in,
    input                    odd_in,
    input                    first_in,
    input  [3:0]             region_in,
    input  [LANES-1:0]       care_in,
    input  [7:0]             tolerance_in,
    input  [4:0]             need_in,
    input  [3:0]             enter_in,
    input  [3:0]             exit_in,
    output [8*LANES-1:0]     pixel,
    output [8*LANES-1:0]     left,
    output [8*LANES-1:0]     right,
    output [LANES-1:0]       left_match,
    output [LANES-1:0]       right_match,
    output reg               left_step,
    output reg               right_step,
    output reg               valid,
    output reg [7:0]         group,
    output reg               odd,
    output reg               first,
    output reg               line_start,
    output reg [3:0]         region,
    output reg [3:0]         enter,
    output reg [3:0]         exit
);

    localparam PAIRS = (LANES + 1) / 2;
    localparam QUADS = (LANES + 3) / 4;

    wire [PAIRS-1:0] pair_clk;
    wire control_clk;

    wire [4*QUADS-1:0] left_counted;
    wire [4*QUADS-1:0] right_counted;
    wire [3*QUADS-1:0] left_partial;
    wire [3*QUADS-1:0] right_partial;
    wire [8*QUADS-1:0] tolerance_copy;

    clock_gate #(.COUNT(PAIRS)) u_pair_gate (
        .clk     (clk),
        .enable  (enable_pair),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (pair_clk)
    );

    genvar lane;
    genvar quad;
    generate
        // tolerance copied once per four lanes to cut its fan-out
        for (quad = 0; quad < QUADS; quad = quad + 1) begin : gen_quad
            reg [7:0] tolerance_q;
            reg [2:0] left_partial_q;
            reg [2:0] right_partial_q;

            wire [3:0] left_bits = left_counted[4*quad +: 4];
            wire [3:0] right_bits = right_counted[4*quad +: 4];
            wire [2:0] left_sum = {2'd0, left_bits[0]} + {2'd0, left_bits[1]} + {2'd0, left_bits[2]} + {2'd0, left_bits[3]};
            wire [2:0] right_sum = {2'd0, right_bits[0]} + {2'd0, right_bits[1]} + {2'd0, right_bits[2]} + {2'd0, right_bits[3]};

            always @(posedge pair_clk[2*quad]) begin
                tolerance_q <= tolerance_in;
                left_partial_q <= left_sum;
                right_partial_q <= right_sum;
            end

            assign tolerance_copy[8*quad +: 8] = tolerance_q;
            assign left_partial[3*quad +: 3] = left_partial_q;
            assign right_partial[3*quad +: 3] = right_partial_q;
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg [23:0] carry_1;
            reg [23:0] carry_2;
            reg [23:0] carry_3;
            reg [7:0] left_distance;
            reg [7:0] right_distance;
            reg left_valid_1;
            reg right_valid_1;
            reg care_1;
            reg left_match_2;
            reg right_match_2;
            reg left_match_3;
            reg right_match_3;

            wire [7:0] value = pixel_in[8*lane +: 8];
            wire [7:0] left_value = left_in[8*lane +: 8];
            wire [7:0] right_value = right_in[8*lane +: 8];

            // absolute differences
            wire [8:0] left_forward = {1'b0, value} - {1'b0, left_value};
            wire [7:0] left_backward = left_value - value;
            wire [8:0] right_forward = {1'b0, value} - {1'b0, right_value};
            wire [7:0] right_backward = right_value - value;

            wire [7:0] tolerance_lane = tolerance_copy[8*(lane/4) +: 8];
            wire left_match_now = left_valid_1 & (left_distance <= tolerance_lane);
            wire right_match_now = right_valid_1 & (right_distance <= tolerance_lane);

            always @(posedge pair_clk[lane/2]) begin
                carry_1 <= {value, left_value, right_value};
                left_distance <= left_forward[8] ? left_backward : left_forward[7:0];
                right_distance <= right_forward[8] ? right_backward : right_forward[7:0];
                left_valid_1 <= left_valid_in[lane];
                right_valid_1 <= right_valid_in[lane];
                care_1 <= care_in[lane];
                carry_2 <= carry_1;
                left_match_2 <= left_match_now;
                right_match_2 <= right_match_now;
                carry_3 <= carry_2;
                left_match_3 <= left_match_2;
                right_match_3 <= right_match_2;
            end

            assign left_counted[lane] = left_match_now & care_1;
            assign right_counted[lane] = right_match_now & care_1;
            assign pixel[8*lane +: 8] = carry_3[23:16];
            assign left[8*lane +: 8] = carry_3[15:8];
            assign right[8*lane +: 8] = carry_3[7:0];
            assign left_match[lane] = left_match_3;
            assign right_match[lane] = right_match_3;
        end

        if (4*QUADS > LANES) begin : gen_spare
            assign left_counted[4*QUADS-1:LANES] = {(4*QUADS-LANES){1'b0}};
            assign right_counted[4*QUADS-1:LANES] = {(4*QUADS-LANES){1'b0}};
        end
    endgenerate

    // totals and the step decision
    reg [5:0] left_total;
    reg [5:0] right_total;
    integer index;

    always @* begin
        left_total = 6'd0;
        right_total = 6'd0;
        for (index = 0; index < QUADS; index = index + 1) begin
            left_total = left_total + {3'd0, left_partial[3*index +: 3]};
            right_total = right_total + {3'd0, right_partial[3*index +: 3]};
        end
    end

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
    reg [3:0] region_1;
    reg [3:0] region_2;
    reg [4:0] need_1;
    reg [4:0] need_2;
    reg [3:0] enter_1;
    reg [3:0] enter_2;
    reg [3:0] exit_1;
    reg [3:0] exit_2;

    always @(posedge control_clk) begin
        if (reset | abort) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid <= 1'b0;
        end else begin
            valid_1 <= valid_in;
            valid_2 <= valid_1;
            valid <= valid_2;
        end
    end

    always @(posedge control_clk) begin
        group_1 <= group_in;
        group_2 <= group_1;
        group <= group_2;
        odd_1 <= odd_in;
        odd_2 <= odd_1;
        odd <= odd_2;
        first_1 <= first_in;
        first_2 <= first_1;
        first <= first_2;
        region_1 <= region_in;
        region_2 <= region_1;
        region <= region_2;
        need_1 <= need_in;
        need_2 <= need_1;
        enter_1 <= enter_in;
        enter_2 <= enter_1;
        enter <= enter_2;
        exit_1 <= exit_in;
        exit_2 <= exit_1;
        exit <= exit_2;
        line_start <= group_2 == 8'd0;
        left_step <= left_total >= {1'b0, need_2};
        right_step <= right_total >= {1'b0, need_2};
    end

endmodule
