module map_buffer #(
    parameter LANES = 16
) (
    input                clk,
    input                reset,
    input                abort,
    input                scan_en,
    input                enable_memory,
    input                valid,
    input  [7:0]         group,
    input                odd,
    input                first,
    input  [8*LANES-1:0] write_word,
    output [8*LANES-1:0] read_word,
    input                readback_read,
    input  [7:0]         readback_group,
    input                readback_odd,
    output [8*LANES-1:0] readback_word,
    output reg           last_odd,
    output [1:0]         sram_ce,
    output [1:0]         sram_we,
    output [15:0]        sram_addr,
    output [255:0]       sram_wdata,
    input  [255:0]       sram_rdata
);

    localparam BITS = 8 * LANES;

    // line n is written to map n % 2 and line n - 1 is read from the other one
    wire write_enable = enable_memory & valid & ~reset & ~abort;
    wire read_enable = write_enable & ~first;
    wire [7:0] address = readback_read ? readback_group : group;

    assign sram_ce[0] = (write_enable & ~odd) | (read_enable & odd) | (readback_read & ~readback_odd);
    assign sram_ce[1] = (write_enable & odd) | (read_enable & ~odd) | (readback_read & readback_odd);
    assign sram_we[0] = write_enable & ~odd;
    assign sram_we[1] = write_enable & odd;
    assign sram_addr = {address, address};

    generate
        if (BITS < 128) begin : gen_narrow
            assign sram_wdata = {{(128-BITS){1'b0}}, write_word, {(128-BITS){1'b0}}, write_word};
        end else begin : gen_full
            assign sram_wdata = {write_word, write_word};
        end
    endgenerate

    reg pipe_read;
    reg pipe_from_odd;
    reg readback_from_odd;

    always @(posedge clk) begin
        if (reset | abort)
            pipe_read <= 1'b0;
        else
            pipe_read <= read_enable;
    end

    always @(posedge clk) begin
        if (read_enable)
            pipe_from_odd <= ~odd;
        if (readback_read)
            readback_from_odd <= readback_odd;
    end

    always @(posedge clk) begin
        if (reset)
            last_odd <= 1'b0;
        else if (write_enable)
            last_odd <= odd;
    end

    wire [BITS-1:0] map0_word = sram_rdata[BITS-1:0];
    wire [BITS-1:0] map1_word = sram_rdata[128 +: BITS];
    wire [BITS-1:0] pipe_word = pipe_from_odd ? map1_word : map0_word;

    // the word read at the last edge before a stall is caught at the first stalled edge
    wire hold_clk;
    reg [BITS-1:0] hold;

    clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (pipe_read & ~enable_memory),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= pipe_word;
    end

    assign read_word = pipe_read ? pipe_word : hold;
    assign readback_word = readback_from_odd ? map1_word : map0_word;

endmodule
