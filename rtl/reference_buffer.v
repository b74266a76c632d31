module reference_buffer #(
    parameter LANES = 16
) (
    input                clk,
    input                reset,
    input                reset_ready,
    input                abort,
    input                scan_en,
    input                enable_memory,
    input  [8*LANES-1:0] ref_data,
    input                ref_valid,
    output               ref_ready,
    input                start,
    input  [15:0]        lines,
    input                valid,
    input  [7:0]         group,
    input                odd,
    input                next_valid,
    input                next_line_start,
    input                next_odd,
    output               hold_request,
    output [8*LANES-1:0] die_word,
    output [1:0]         sram_ce,
    output [1:0]         sram_we,
    output [15:0]        sram_addr,
    output [255:0]       sram_wdata,
    input  [255:0]       sram_rdata
);

    localparam BITS = 8 * LANES;
    localparam DEPTH = 4;

    // input register
    wire input_clk;
    reg [BITS-1:0] input_data;
    reg input_valid;
    reg taken;
    reg ref_ready_q;

    clock_gate u_input_gate (
        .clk     (clk),
        .enable  (ref_ready_q),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= ref_data;
        input_valid <= ref_valid;
    end

    always @(posedge clk) begin
        if (reset | abort)
            taken <= 1'b0;
        else
            taken <= ref_ready_q;
    end

    wire push = taken & input_valid;

    // fifo
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;
    reg [1:0] full;
    reg [7:0] load_group;
    reg load_odd;
    wire [BITS*DEPTH-1:0] entries;
    wire pop;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_slot
            wire slot_clk;
            reg [BITS-1:0] data;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (push & (write_pointer == slot)),
                .reset   (reset),
                .abort   (abort),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= input_data;
            end

            assign entries[BITS*slot +: BITS] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset | abort | start) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            load_group <= 8'd0;
            load_odd <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                load_group <= load_group + 8'd1;
                if (load_group == 8'd255)
                    load_odd <= ~load_odd;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // write register in front of the macros, clocked by the loader alone
    // it holds the next line's group 0 while the buffer is still being read, so the
    // write lands in the first cycle after the reader's last read of that buffer
    wire write_clk;
    reg write_valid;
    reg [BITS-1:0] write_data;
    reg [7:0] write_group;
    reg write_last;
    reg write_odd;

    wire write_now = write_valid & ~full[write_odd];

    assign pop = (count != 3'd0) & (~write_valid | write_now);

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (pop),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= entries[BITS*read_pointer +: BITS];
        write_group <= load_group;
        write_last <= load_group == 8'd255;
        write_odd <= load_odd;
    end

    always @(posedge clk) begin
        if (reset | abort | start)
            write_valid <= 1'b0;
        else
            write_valid <= pop | (write_valid & ~write_now);
    end

    // a buffer is full from its last write until the reader leaves its group 255
    wire read_enable = enable_memory & valid & ~reset & ~abort;
    wire [1:0] filled = {write_now & write_odd, write_now & ~write_odd} & {2{write_last}};
    wire [1:0] released = {read_enable & odd, read_enable & ~odd} & {2{group == 8'd255}};

    always @(posedge clk) begin
        if (reset | abort | start)
            full <= 2'b00;
        else
            full <= (full | filled) & ~released;
    end

    // the pipeline waits while group 0 of a line is at, or about to enter, the read stage
    // and its line is not complete
    // a buffer whose group 255 is written in this cycle counts as complete, because the
    // earliest read that the hold lets through is in the next cycle
    wire [1:0] complete = full | filled;
    wire waiting_now = valid & (group == 8'd0) & ~complete[odd];
    wire waiting_next = next_valid & next_line_start & ~complete[next_odd];

    assign hold_request = waiting_now | waiting_next;

    // macro pins
    wire [1:0] writing = {write_now & write_odd, write_now & ~write_odd};
    wire [1:0] reading = {read_enable & odd, read_enable & ~odd};

    assign sram_ce = writing | reading;
    assign sram_we = writing;
    assign sram_addr = {writing[1] ? write_group : group, writing[0] ? write_group : group};

    generate
        if (BITS < 128) begin : gen_narrow
            assign sram_wdata = {{(128-BITS){1'b0}}, write_data, {(128-BITS){1'b0}}, write_data};
        end else begin : gen_full
            assign sram_wdata = {write_data, write_data};
        end
    endgenerate

    // reader and hold register
    reg pipe_read;
    reg pipe_from_odd;

    always @(posedge clk) begin
        if (reset | abort)
            pipe_read <= 1'b0;
        else
            pipe_read <= read_enable;
    end

    always @(posedge clk) begin
        if (read_enable)
            pipe_from_odd <= odd;
    end

    wire [BITS-1:0] pipe_word = pipe_from_odd ? sram_rdata[128 +: BITS] : sram_rdata[BITS-1:0];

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

    assign die_word = pipe_read ? pipe_word : hold;

    // ready leaves room for a transfer in flight and falls one group early at the end of the swath
    reg loading;
    reg [7:0] push_group;
    reg [15:0] push_line;
    reg push_last_line;

    wire push_line_end = push_group == 8'd255;
    wire last_push = push & push_last_line & push_line_end;

    always @(posedge clk) begin
        if (reset | abort) begin
            loading <= 1'b0;
        end else if (start) begin
            loading <= 1'b1;
        end else if (last_push) begin
            loading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset | abort | start) begin
            push_group <= 8'd0;
            push_line <= 16'd0;
            push_last_line <= lines == 16'd1;
        end else if (push) begin
            push_group <= push_group + 8'd1;
            if (push_line_end) begin
                push_line <= push_line + 16'd1;
                push_last_line <= push_line + 16'd2 == lines;
            end
        end
    end

    wire [3:0] occupancy = {1'b0, count} + {3'd0, push} + {3'd0, ref_ready_q} - {3'd0, pop};
    wire room = occupancy <= 4'd3;
    wire last_in_flight = push_line_end & (push | ref_ready_q);
    wire last_next = (push_group == 8'd254) & push & ref_ready_q;
    wire stop = push_last_line & (last_in_flight | last_next);

    always @(posedge clk) begin
        if (reset_ready)
            ref_ready_q <= 1'b0;
        else
            ref_ready_q <= loading & ~stop & room & ~abort & ~start;
    end

    assign ref_ready = ref_ready_q;

endmodule
