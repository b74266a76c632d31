module period_tracker (
    input        clk,
    input        reset,
    input        abort,
    input        scan_en,
    input        enable_control,
    input        valid,
    input        line_start,
    input  [7:0] group,
    input        left_step,
    input        right_step,
    input  [3:0] enter,
    input  [3:0] exit,
    output [7:0] counts,
    output [1:0] locks,
    output [1:0] rises,
    output [15:0] fill_from,
    output [1:0] losses
);

    wire control_clk;

    clock_gate u_control_gate (
        .clk     (clk),
        .enable  (enable_control),
        .reset   (reset),
        .abort   (abort),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    wire [1:0] steps = {right_step, left_step};

    // side 0 is left, side 1 is right
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : gen_side
            reg [3:0] count;
            reg lock;
            reg run_open;
            reg [7:0] run_start;
            reg rise;
            reg [7:0] fill;
            reg loss;

            wire step = steps[side];

            // the carry from group to group holds only the step, the threshold compares and the lock
            wire [3:0] count_up = (count == 4'd15) ? 4'd15 : count + 4'd1;
            wire [3:0] count_down = (count == 4'd0) ? 4'd0 : count - 4'd1;
            wire [3:0] count_next = line_start ? {3'd0, step} : (step ? count_up : count_down);
            wire lock_before = ~line_start & lock;
            wire lock_next = (count_next >= enter) | ((count_next > exit) & lock_before);
            wire run_before = ~line_start & run_open;

            always @(posedge control_clk) begin
                if (reset | abort) begin
                    count <= 4'd0;
                    lock <= 1'b0;
                    run_open <= 1'b0;
                    rise <= 1'b0;
                end else if (valid) begin
                    count <= count_next;
                    lock <= lock_next;
                    run_open <= step;
                    rise <= lock_next & ~lock_before;
                end else begin
                    rise <= 1'b0;
                end
            end

            // a rise reaches back to the first group of the current run of steps
            always @(posedge control_clk) begin
                if (valid & ~run_before)
                    run_start <= group;
                if (valid)
                    fill <= (step & run_before) ? run_start : group;
            end

            // ungated, so the pulse lasts one cycle even when the pipeline stalls after it
            always @(posedge clk) begin
                if (reset | abort)
                    loss <= 1'b0;
                else
                    loss <= enable_control & valid & lock_before & ~lock_next;
            end

            assign counts[4*side +: 4] = count;
            assign locks[side] = lock;
            assign rises[side] = rise;
            assign fill_from[8*side +: 8] = fill;
            assign losses[side] = loss;
        end
    endgenerate

endmodule
