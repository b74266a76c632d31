module pixel_window #(
    parameter LANES = 16,
    parameter D = 4
) (
    input                          clk,
    input                          reset,
    input                          abort,
    input                          scan_en,
    input  [8*LANES-1:0]           pix_data,
    input                          pix_sol,
    input                          pix_valid,
    input                          pix_ready,
    input  [(LANES+1)/2-1:0]       enable_pair,
    input                          enable_control,
    input                          run,
    input                          start,
    input  [15:0]                  lines,
    output                         pixel_accept,
    output [8*LANES*(2*D+1)-1:0]   window,
    output                         centre_valid,
    output [7:0]                   centre_group,
    output                         centre_odd,
    output                         centre_first,
    output [7:0]                   position_group,
    output [15:0]                  position_line,
    output                         swath_done,
    output                         sol_extra,
    output                         sol_missing,
    output                         active
);

    localparam PAIRS = (LANES + 1) / 2;
    localparam SLOTS = 2 * D + 1;
    localparam TAGS = D + 1;
    localparam [3:0] FLUSH_GROUPS = D;

    // input register
    wire input_clk;
    reg [8*LANES-1:0] input_data;
    reg input_sol;
    reg input_valid;
    reg taken;

    clock_gate u_input_gate (
        .clk     (clk),
        .enable  (pix_ready),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= pix_data;
        input_sol <= pix_sol;
        input_valid <= pix_valid;
    end

    // taken marks a group that was transferred and not yet consumed
    always @(posedge clk) begin
        if (reset | abort)
            taken <= 1'b0;
        else
            taken <= pix_ready | (taken & ~enable_control);
    end

    wire occupied = taken & input_valid;

    // counters and flush
    reg synced;
    reg [7:0] group_count;
    reg [15:0] line_count;
    reg last_line;
    reg [3:0] flush_count;
    reg centre_new;

    wire counted = synced | input_sol;
    wire consume = enable_control & occupied;
    wire enter = occupied & counted;
    wire flushing = flush_count != 4'd0;
    wire shift = enter | flushing;
    wire line_end = group_count == 8'd255;
    wire first_line = line_count == 16'd0;

    assign swath_done = consume & counted & last_line & line_end;
    assign sol_extra = consume & synced & input_sol & (group_count != 8'd0);
    assign sol_missing = consume & synced & ~input_sol & (group_count == 8'd0);

    wire control_clk;

    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (enable_control | start),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset | abort | start) begin
            synced <= 1'b0;
            group_count <= 8'd0;
            line_count <= 16'd0;
            last_line <= lines == 16'd1;
        end else if (consume & counted) begin
            synced <= 1'b1;
            group_count <= group_count + 8'd1;
            if (line_end) begin
                line_count <= line_count + 16'd1;
                last_line <= line_count + 16'd2 == lines;
            end
        end
    end

    always @(posedge control_clk) begin
        if (reset | abort) begin
            flush_count <= 4'd0;
            centre_new <= 1'b0;
        end else if (enable_control) begin
            centre_new <= shift;
            if (swath_done)
                flush_count <= FLUSH_GROUPS;
            else if (flushing)
                flush_count <= flush_count - 4'd1;
        end
    end

    // pix_ready falls one group early near the end of a swath, because the
    // transfer in flight at the same edge may be the last group
    wire last_in_flight = line_end & (occupied | pix_ready);
    wire last_next = (group_count == 8'd254) & occupied & pix_ready;

    assign pixel_accept = run & ~(last_line & (last_in_flight | last_next));

    // tags of the centre slot and the newer slots
    reg [TAGS-1:0] tag_real;
    reg [8*TAGS-1:0] tag_group;
    reg [TAGS-1:0] tag_odd;
    reg [TAGS-1:0] tag_first;

    always @(posedge control_clk) begin
        if (reset | abort)
            tag_real <= {TAGS{1'b0}};
        else if (enable_control & shift)
            tag_real <= {enter, tag_real[TAGS-1:1]};
    end

    always @(posedge control_clk) begin
        if (enable_control & shift) begin
            tag_group <= {group_count, tag_group[8*TAGS-1:8]};
            tag_odd <= {line_count[0], tag_odd[TAGS-1:1]};
            tag_first <= {first_line, tag_first[TAGS-1:1]};
        end
    end

    assign centre_valid = centre_new & tag_real[0];
    assign centre_group = tag_group[7:0];
    assign centre_odd = tag_odd[0];
    assign centre_first = tag_first[0];

    // window, oldest group in the low bits
    // padding groups repeat the input register
    wire [PAIRS-1:0] pair_clk;

    clock_gate #(.COUNT(PAIRS)) u_pair_gate (
        .clk     (clk),
        .enable  (enable_pair & {PAIRS{shift}}),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (pair_clk)
    );

    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg [8*SLOTS-1:0] history;

            always @(posedge pair_clk[lane/2]) begin
                history <= {input_data[8*lane +: 8], history[8*SLOTS-1:8]};
            end

            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_slot
                assign window[8*(LANES*slot+lane) +: 8] = history[8*slot +: 8];
            end
        end
    endgenerate

    assign position_group = group_count;
    assign position_line = line_count;
    assign active = occupied | flushing | centre_valid;

endmodule
