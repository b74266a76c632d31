module register_file #(
    parameter LANES = 16
) (
    input                clk,
    input                reset,
    input                access,
    input                access_write,
    input  [11:0]        access_address,
    input  [31:0]        access_data,
    output [31:0]        read_data,
    input                active,
    input                swath_done,
    input                sol_extra,
    input                sol_missing,
    input  [1:0]         losses,
    input  [7:0]         position_group,
    input  [15:0]        position_line,
    output reg           run,
    output reg           start,
    output reg           abort,
    output reg [6:0]     period,
    output reg [15:0]    lines,
    output               table_write,
    output [3:0]         table_entry,
    output [1:0]         table_field,
    input  [31:0]        table_read_data,
    output reg           readback_read,
    output reg [7:0]     readback_group,
    output reg           readback_odd,
    input                last_odd,
    input  [8*LANES-1:0] readback_word,
    input  [1:0]         readback_locks
);

    localparam [4:0] LANE_COUNT = LANES;

    wire busy = run | active;

    // decode
    wire control_access = access_address == 12'h000;
    wire error_access = access_address == 12'h002;
    wire period_access = access_address == 12'h003;
    wire lines_access = access_address == 12'h004;
    wire table_access = (access_address[11:6] == 6'b000100) & (access_address[1:0] != 2'd3);
    wire map_access = access_address[11];

    wire writing = access & access_write;
    wire config_write = writing & (period_access | lines_access | table_access);
    wire run_request = writing & control_access & access_data[0];
    wire stop_request = writing & control_access & ~access_data[0];

    wire period_ok = (access_data[6:0] >= 7'd8) & (access_data[6:0] <= 7'd64);
    wire lines_ok = access_data[15:0] != 16'd0;
    wire need_ok = (access_address[1:0] != 2'd2) | (access_data[12:8] <= LANE_COUNT);
    wire value_ok = period_access ? period_ok : lines_access ? lines_ok : need_ok;

    wire refused_busy = (config_write | run_request) & busy;
    wire refused_range = config_write & ~busy & ~value_ok;
    wire accepted = config_write & ~busy & value_ok;
    wire map_refused = access & ~access_write & map_access & busy;

    assign table_write = accepted & table_access;
    assign table_entry = access_address[5:2];
    assign table_field = access_address[1:0];

    // run, start and abort
    // a host set in the cycle of the hardware clear is refused as busy
    always @(posedge clk) begin
        if (reset) begin
            run <= 1'b0;
            start <= 1'b0;
            abort <= 1'b0;
        end else begin
            start <= run_request & ~busy;
            abort <= stop_request & run;
            if (run_request & ~busy)
                run <= 1'b1;
            else if (stop_request | swath_done)
                run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            period <= 7'd8;
            lines <= 16'd1;
        end else if (accepted) begin
            if (period_access)
                period <= access_data[6:0];
            if (lines_access)
                lines <= access_data[15:0];
        end
    end

    // sticky errors, a bit raised in the cycle of its clear stays set
    reg [4:0] errors;
    wire [4:0] raised = {map_refused, sol_missing, sol_extra, refused_range, refused_busy};
    wire [4:0] cleared = (writing & error_access) ? access_data[4:0] : 5'd0;

    always @(posedge clk) begin
        if (reset)
            errors <= 5'd0;
        else
            errors <= (errors & ~cleared) | raised;
    end

    reg [15:0] loss_count;
    wire [16:0] loss_sum = {1'b0, loss_count} + {15'd0, losses[0]} + {15'd0, losses[1]};

    always @(posedge clk) begin
        if (reset | start)
            loss_count <= 16'd0;
        else if (loss_sum[16])
            loss_count <= 16'hffff;
        else
            loss_count <= loss_sum[15:0];
    end

    // registers are sampled at the access and map words two cycles later
    reg [31:0] register_value;
    reg [31:0] held_value;
    reg map_read;
    reg [1:0] map_word_index;

    always @* begin
        case (access_address)
            12'h000: register_value = {31'd0, run};
            12'h001: register_value = {30'd0, busy, run};
            12'h002: register_value = {27'd0, errors};
            12'h003: register_value = {25'd0, period};
            12'h004: register_value = {16'd0, lines};
            12'h005: register_value = {8'd0, position_line, position_group};
            12'h006: register_value = {16'd0, loss_count};
            default: register_value = table_access ? table_read_data : 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            readback_read <= 1'b0;
            map_read <= 1'b0;
        end else begin
            readback_read <= access & ~access_write & map_access & ~busy;
            if (access)
                map_read <= ~access_write & map_access & ~busy;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            held_value <= (access_write | map_access) ? 32'd0 : register_value;
            readback_group <= access_address[9:2];
            readback_odd <= last_odd ^ access_address[10];
            map_word_index <= access_address[1:0];
        end
    end

    // map lanes as the next line would use them
    wire [8*LANES+31:0] padded_word = {32'd0, readback_word};
    wire [31:0] stored = padded_word[32*map_word_index +: 32];
    wire [31:0] formatted;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire [7:0] entry = stored[8*lane +: 8];
            wire usable_left = readback_locks[0] & entry[7];
            wire usable_right = readback_locks[1] & entry[6];
            wire present = {28'd0, map_word_index, 2'd0} + lane < LANES;

            assign formatted[8*lane +: 8] = present ? {~usable_left, ~usable_right, entry[5:0]} : 8'd0;
        end
    endgenerate

    assign read_data = map_read ? formatted : held_value;

endmodule
