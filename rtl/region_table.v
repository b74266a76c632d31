module region_table #(
    parameter LANES = 16
) (
    input                  clk,
    input                  reset,
    input                  abort,
    input                  scan_en,
    input                  enable_control,
    input                  write,
    input  [3:0]           write_entry,
    input  [1:0]           write_field,
    input  [31:0]          write_data,
    input  [3:0]           read_entry,
    input  [1:0]           read_field,
    output [31:0]          read_data,
    input  [7:0]           group,
    output reg [3:0]       region,
    output reg [LANES-1:0] care,
    output reg [7:0]       tolerance,
    output reg [4:0]       need,
    output reg [3:0]       enter,
    output reg [3:0]       exit
);

    localparam [4:0] NEED_RESET = LANES;

    wire [15:0] write_select = 16'd1 << write_entry;
    wire [15:0] hits_now;
    wire [32*16-1:0] range_words;
    wire [32*16-1:0] care_words;
    wire [32*16-1:0] match_words;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
            wire entry_clk;
            reg [7:0] first_group;
            reg [7:0] last_group;
            reg enabled;
            reg [LANES-1:0] care_mask;
            reg [7:0] tol;
            reg [4:0] need_count;
            reg [3:0] enter_level;
            reg [3:0] exit_level;

            // abort must not touch the table, so only reset is ORed into this gate
            clock_gate u_gate (
                .clk     (clk),
                .enable  (write & write_select[entry]),
                .reset   (reset),
                .abort   (1'b0),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (reset) begin
                    first_group <= 8'd0;
                    last_group <= 8'd0;
                    enabled <= 1'b0;
                    care_mask <= {LANES{1'b1}};
                    tol <= 8'd0;
                    need_count <= NEED_RESET;
                    enter_level <= 4'd4;
                    exit_level <= 4'd1;
                end else begin
                    if (write_field == 2'd0) begin
                        first_group <= write_data[7:0];
                        last_group <= write_data[15:8];
                        enabled <= write_data[16];
                    end
                    if (write_field == 2'd1)
                        care_mask <= write_data[LANES-1:0];
                    if (write_field == 2'd2) begin
                        tol <= write_data[7:0];
                        need_count <= write_data[12:8];
                        enter_level <= write_data[19:16];
                        exit_level <= write_data[23:20];
                    end
                end
            end

            assign range_words[32*entry +: 32] = {15'd0, enabled, last_group, first_group};
            assign care_words[32*entry +: 32] = {{(32-LANES){1'b0}}, care_mask};
            assign match_words[32*entry +: 32] = {8'd0, exit_level, enter_level, 3'd0, need_count, tol};

            // entry 0 is the background and never hits
            if (entry == 0) begin : gen_background
                assign hits_now[entry] = 1'b0;
            end else begin : gen_covering
                assign hits_now[entry] = enabled & (group >= first_group) & (group <= last_group);
            end
        end
    endgenerate

    assign read_data = (read_field == 2'd0) ? range_words[32*read_entry +: 32] :
                       (read_field == 2'd1) ? care_words[32*read_entry +: 32] :
                       (read_field == 2'd2) ? match_words[32*read_entry +: 32] :
                       32'd0;

    // lookup in two stages, then one register that carries the set down the pipe
    wire control_clk;

    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (enable_control),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    reg [15:0] hits;
    reg [3:0] chosen;
    reg [3:0] region_2;
    reg [LANES-1:0] care_2;
    reg [7:0] tolerance_2;
    reg [4:0] need_2;
    reg [3:0] enter_2;
    reg [3:0] exit_2;
    integer index;

    always @* begin
        chosen = 4'd0;
        for (index = 15; index >= 1; index = index - 1) begin
            if (hits[index])
                chosen = index[3:0];
        end
    end

    wire [31:0] care_word = care_words[32*chosen +: 32];
    wire [31:0] match_word = match_words[32*chosen +: 32];

    always @(posedge control_clk) begin
        hits <= hits_now;
        region_2 <= chosen;
        care_2 <= care_word[LANES-1:0];
        tolerance_2 <= match_word[7:0];
        need_2 <= match_word[12:8];
        enter_2 <= match_word[19:16];
        exit_2 <= match_word[23:20];
        region <= region_2;
        care <= care_2;
        tolerance <= tolerance_2;
        need <= need_2;
        enter <= enter_2;
        exit <= exit_2;
    end

endmodule
