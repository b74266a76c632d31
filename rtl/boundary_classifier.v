module boundary_classifier #(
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
    input  [LANES-1:0]       left_match_in,
    input  [LANES-1:0]       right_match_in,
    input                    valid_in,
    input  [7:0]             group_in,
    input                    odd_in,
    input                    first_in,
    input  [3:0]             region_in,
    input  [7:0]             counts,
    input  [1:0]             locks,
    input  [1:0]             rises,
    input  [15:0]            fill_from,
    output [8*LANES-1:0]     pixel,
    output [8*LANES-1:0]     left,
    output [8*LANES-1:0]     right,
    output reg               valid,
    output reg [7:0]         group,
    output reg               odd,
    output reg               first,
    output reg [3:0]         region,
    output [8*LANES-1:0]     map_word,
    output [1:0]             previous_locks,
    input  [7:0]             readback_group,
    input                    readback_odd,
    output [1:0]             readback_locks
);

    localparam PAIRS = (LANES + 1) / 2;

    wire [PAIRS-1:0] pair_clk;
    wire control_clk;

    // confidence class from the smaller count
    wire [3:0] count_left = counts[3:0];
    wire [3:0] count_right = counts[7:4];
    wire [1:0] confidence = (count_left < count_right) ? count_left[3:2] : count_right[3:2];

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
            reg [23:0] carry;
            reg left_match;
            reg right_match;

            always @(posedge pair_clk[lane/2]) begin
                carry <= {pixel_in[8*lane +: 8], left_in[8*lane +: 8], right_in[8*lane +: 8]};
                left_match <= left_match_in[lane];
                right_match <= right_match_in[lane];
            end

            assign pixel[8*lane +: 8] = carry[23:16];
            assign left[8*lane +: 8] = carry[15:8];
            assign right[8*lane +: 8] = carry[7:0];
            assign map_word[8*lane +: 8] = {left_match, right_match, region, confidence};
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
        if (reset | abort)
            valid <= 1'b0;
        else
            valid <= valid_in;
    end

    always @(posedge control_clk) begin
        group <= group_in;
        odd <= odd_in;
        first <= first_in;
        region <= region_in;
    end

    // decoders of the group and the fill starts, built from their two halves
    wire [15:0] high_above;
    wire [15:0] high_equal;
    wire [15:0] low_above;
    wire [15:0] low_equal;
    wire [15:0] fill_high_above [0:1];
    wire [15:0] fill_high_equal [0:1];
    wire [15:0] fill_low_above [0:1];
    wire [255:0] selected;
    wire [255:0] below;
    wire [255:0] fill_mask [0:1];

    genvar value;
    genvar bit_index;
    genvar side;
    generate
        for (value = 0; value < 16; value = value + 1) begin : gen_value
            assign high_above[value] = group[7:4] > value;
            assign high_equal[value] = group[7:4] == value;
            assign low_above[value] = group[3:0] > value;
            assign low_equal[value] = group[3:0] == value;
            assign fill_high_above[0][value] = fill_from[7:4] > value;
            assign fill_high_equal[0][value] = fill_from[7:4] == value;
            assign fill_low_above[0][value] = fill_from[3:0] > value;
            assign fill_high_above[1][value] = fill_from[15:12] > value;
            assign fill_high_equal[1][value] = fill_from[15:12] == value;
            assign fill_low_above[1][value] = fill_from[11:8] > value;
        end

        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : gen_bit
            assign selected[bit_index] = high_equal[bit_index/16] & low_equal[bit_index%16];
            assign below[bit_index] = high_above[bit_index/16] | (high_equal[bit_index/16] & low_above[bit_index%16]);
            assign fill_mask[0][bit_index] = rises[0] & below[bit_index] & ~(fill_high_above[0][bit_index/16] | (fill_high_equal[0][bit_index/16] & fill_low_above[0][bit_index%16]));
            assign fill_mask[1][bit_index] = rises[1] & below[bit_index] & ~(fill_high_above[1][bit_index/16] | (fill_high_equal[1][bit_index/16] & fill_low_above[1][bit_index%16]));
        end

        // lock banks per side and line parity
        // the group's own bit takes the lock, and a rising lock also sets the bits back to the start of its run
        for (side = 0; side < 2; side = side + 1) begin : gen_side
            wire even_clk;
            wire odd_clk;
            reg [255:0] even_bank;
            reg [255:0] odd_bank;
            reg previous;

            wire [255:0] written = {256{locks[side]}} & selected;
            wire [255:0] kept = ~selected & fill_mask[side];

            clock_gate u_even_gate (
                .clk     (clk),
                .enable  (enable_control & valid & ~odd),
                .reset   (reset),
                .abort   (abort),
                .scan_en (scan_en),
                .gclk    (even_clk)
            );

            clock_gate u_odd_gate (
                .clk     (clk),
                .enable  (enable_control & valid & odd),
                .reset   (reset),
                .abort   (abort),
                .scan_en (scan_en),
                .gclk    (odd_clk)
            );

            always @(posedge even_clk) begin
                even_bank <= written | kept | (~selected & even_bank);
            end

            always @(posedge odd_clk) begin
                odd_bank <= written | kept | (~selected & odd_bank);
            end

            // line n - 1 is read for the same group as line n is written
            always @(posedge control_clk) begin
                previous <= odd ? even_bank[group] : odd_bank[group];
            end

            assign previous_locks[side] = previous;
            assign readback_locks[side] = readback_odd ? odd_bank[readback_group] : even_bank[readback_group];
        end
    endgenerate

endmodule
