module boundary_handler_model #(
    parameter LANES = 16
) ();

localparam GROUPS = 256;
localparam PIXELS = GROUPS * LANES;
localparam WORD = 22 * LANES;

// registers as the host sees them
reg             run;
reg [6:0]       period;
reg [15:0]      lines;
reg [4:0]       error;
reg [15:0]      losses;
reg [16:0]      range_word [0:15];
reg [LANES-1:0] care [0:15];
reg [23:0]      match_word [0:15];

// pixel input position, counted from the group with pix_sol
reg             started;
integer         taken;

// current line
reg [7:0]       pixel [0:PIXELS-1];
reg [7:0]       die [0:PIXELS-1];
reg [WORD-1:0]  result [0:GROUPS-1];
reg [3:0]       group_region [0:GROUPS-1];

// boundary maps, indexed by line parity
integer         line;
integer         map_lines;
reg             match_left [0:2*PIXELS-1];
reg             match_right [0:2*PIXELS-1];
reg [3:0]       map_region [0:2*GROUPS-1];
reg [1:0]       map_class [0:2*GROUPS-1];
reg             lock_left [0:2*GROUPS-1];
reg             lock_right [0:2*GROUPS-1];

// tracker scratch, left side in 0..255 and right side in 256..511
reg             step_up [0:2*GROUPS-1];
reg [3:0]       count [0:2*GROUPS-1];
reg             lock [0:2*GROUPS-1];
reg             effective [0:2*GROUPS-1];

function [7:0] difference(input [7:0] a, input [7:0] b);
    difference = (a > b) ? a - b : b - a;
endfunction

function [3:0] region_of(input integer group);
    integer r;
    begin
        region_of = 0;
        for (r = 15; r >= 1; r = r - 1)
            if (range_word[r][16] && group >= range_word[r][7:0] && group <= range_word[r][15:8])
                region_of = r;
    end
endfunction

function [1:0] mode_of(input integer bank, input integer x);
    reg left;
    reg right;
    begin
        left = lock_left[bank*GROUPS + x/LANES] && match_left[bank*PIXELS + x];
        right = lock_right[bank*GROUPS + x/LANES] && match_right[bank*PIXELS + x];
        if (left && right)
            mode_of = 2'd0;
        else if (left)
            mode_of = 2'd1;
        else if (right)
            mode_of = 2'd2;
        else
            mode_of = 2'd3;
    end
endfunction

// reset values
task reset_core;
    integer r;
    begin
        run = 0;
        period = 8;
        lines = 1;
        error = 0;
        losses = 0;
        started = 0;
        taken = 0;
        line = 0;
        map_lines = 0;
        for (r = 0; r < 16; r = r + 1) begin
            range_word[r] = 0;
            care[r] = {LANES{1'b1}};
            match_word[r] = {4'd1, 4'd4, 3'd0, LANES[4:0], 8'd0};
        end
    end
endtask

initial reset_core;

// host access, with busy as the block shows it at the access
task host_write(input [11:0] address, input [31:0] data, input busy);
    reg refused;
    begin
        refused = busy && (address == 12'h003 || address == 12'h004 ||
                           (address >= 12'h100 && address < 12'h140 && address[1:0] != 2'd3));
        if (refused)
            error[0] = 1'b1;
        else if (address == 12'h000) begin
            if (data[0] && busy)
                error[0] = 1'b1;
            else if (data[0]) begin
                run = 1;
                losses = 0;
                started = 0;
                taken = 0;
                line = 0;
                map_lines = 0;
            end else if (run) begin
                run = 0;
                map_lines = 0;
            end
        end else if (address == 12'h002)
            error = error & ~data[4:0];
        else if (address == 12'h003) begin
            if (data[6:0] >= 8 && data[6:0] <= 64)
                period = data[6:0];
            else
                error[1] = 1'b1;
        end else if (address == 12'h004) begin
            if (data[15:0] != 0)
                lines = data[15:0];
            else
                error[1] = 1'b1;
        end else if (address >= 12'h100 && address < 12'h140) begin
            case (address[1:0])
                2'd0: range_word[address[5:2]] = data[16:0];
                2'd1: care[address[5:2]] = data[LANES-1:0];
                2'd2: begin
                    if (data[12:8] > LANES)
                        error[1] = 1'b1;
                    else
                        match_word[address[5:2]] = {data[23:16], 3'd0, data[12:0]};
                end
                default: ;
            endcase
        end
    end
endtask

task host_read(input [11:0] address, input busy, output [31:0] data);
    begin
        data = 0;
        if (address == 12'h000)
            data[0] = run;
        else if (address == 12'h001)
            data[1:0] = {busy, run};
        else if (address == 12'h002)
            data[4:0] = error;
        else if (address == 12'h003)
            data[6:0] = period;
        else if (address == 12'h004)
            data[15:0] = lines;
        else if (address == 12'h005)
            data[23:0] = taken / GROUPS * 256 + taken % GROUPS;
        else if (address == 12'h006)
            data[15:0] = losses;
        else if (address >= 12'h100 && address < 12'h140) begin
            case (address[1:0])
                2'd0: data[16:0] = range_word[address[5:2]];
                2'd1: data[LANES-1:0] = care[address[5:2]];
                2'd2: data[23:0] = match_word[address[5:2]];
                default: ;
            endcase
        end else if (address >= 12'h800) begin
            if (busy)
                error[4] = 1'b1;
            else
                data = map_word(address[10:0]);
        end
    end
endtask

task set_line_pixel(input integer x, input [7:0] value, input [7:0] reference);
    begin
        pixel[x] = value;
        die[x] = reference;
    end
endtask

// pixel input, one call for every group that the port takes
task accept_pixel(input sol);
    begin
        if (!started) begin
            if (sol) begin
                started = 1;
                taken = 1;
            end
        end else begin
            if (taken % GROUPS == 0 && !sol)
                error[3] = 1'b1;
            if (taken % GROUPS != 0 && sol)
                error[2] = 1'b1;
            taken = taken + 1;
        end
        if (taken == GROUPS * lines)
            run = 0;
    end
endtask

// map readback, valid for the lines that map_lines counts
function [31:0] map_word(input [10:0] address);
    integer bank;
    integer group;
    integer lane;
    integer k;
    integer x;
    begin
        map_word = 0;
        bank = address[10] ? line % 2 : (line + 1) % 2;
        group = address[9:2];
        for (k = 0; k < 4; k = k + 1) begin
            lane = 4 * address[1:0] + k;
            x = group * LANES + lane;
            if (lane < LANES)
                map_word[8*k +: 8] = {mode_of(bank, x), map_region[bank*GROUPS + group], map_class[bank*GROUPS + group]};
        end
    end
endfunction

// one line of the swath, from pixel[] and die[] into result[] and the maps
task process_line;
    integer bank;
    integer previous;
    integer g;
    integer i;
    integer x;
    integer r;
    integer s;
    integer j;
    integer left_total;
    integer right_total;
    reg [7:0] tol;
    reg [7:0] reference;
    reg [1:0] mode;
    reg [3:0] low;
    reg previous_lock;
    begin
        bank = line % 2;
        previous = 1 - bank;

        // match bits and group totals
        for (g = 0; g < GROUPS; g = g + 1) begin
            r = region_of(g);
            group_region[g] = r;
            tol = match_word[r][7:0];
            left_total = 0;
            right_total = 0;
            for (i = 0; i < LANES; i = i + 1) begin
                x = g * LANES + i;
                match_left[bank*PIXELS + x] = (x >= period) && difference(pixel[x], pixel[x - period]) <= tol;
                match_right[bank*PIXELS + x] = (x + period < PIXELS) && difference(pixel[x], pixel[x + period]) <= tol;
                left_total = left_total + (match_left[bank*PIXELS + x] && care[r][i]);
                right_total = right_total + (match_right[bank*PIXELS + x] && care[r][i]);
            end
            step_up[g] = left_total >= match_word[r][12:8];
            step_up[GROUPS + g] = right_total >= match_word[r][12:8];
        end

        // confidence counts and locks
        for (s = 0; s < 2; s = s + 1) begin
            for (g = 0; g < GROUPS; g = g + 1) begin
                j = s * GROUPS + g;
                r = group_region[g];
                if (g == 0) begin
                    count[j] = step_up[j] ? 4'd1 : 4'd0;
                    previous_lock = 0;
                end else begin
                    previous_lock = lock[j-1];
                    if (step_up[j])
                        count[j] = (count[j-1] == 4'd15) ? 4'd15 : count[j-1] + 4'd1;
                    else
                        count[j] = (count[j-1] == 4'd0) ? 4'd0 : count[j-1] - 4'd1;
                end
                if (count[j] >= match_word[r][19:16])
                    lock[j] = 1;
                else if (count[j] <= match_word[r][23:20])
                    lock[j] = 0;
                else
                    lock[j] = previous_lock;
                if (previous_lock && !lock[j] && losses != 16'hffff)
                    losses = losses + 1;
                effective[j] = lock[j];

                // back-fill along the run of matching groups that raised the lock
                if (!previous_lock && lock[j] && step_up[j]) begin
                    x = j - 1;
                    while (x >= s * GROUPS && step_up[x]) begin
                        effective[x] = 1;
                        x = x - 1;
                    end
                end
            end
        end

        // map entries of this line
        for (g = 0; g < GROUPS; g = g + 1) begin
            lock_left[bank*GROUPS + g] = effective[g];
            lock_right[bank*GROUPS + g] = effective[GROUPS + g];
            map_region[bank*GROUPS + g] = group_region[g];
            low = (count[g] < count[GROUPS + g]) ? count[g] : count[GROUPS + g];
            map_class[bank*GROUPS + g] = low[3:2];
        end

        // results with the modes of the line before
        for (g = 0; g < GROUPS; g = g + 1) begin
            for (i = 0; i < LANES; i = i + 1) begin
                x = g * LANES + i;
                mode = (line == 0) ? 2'd3 : mode_of(previous, x);
                case (mode)
                    2'd0: reference = ({1'b0, pixel[x - period]} + {1'b0, pixel[x + period]} + 9'd1) >> 1;
                    2'd1: reference = pixel[x - period];
                    2'd2: reference = pixel[x + period];
                    default: reference = die[x];
                endcase
                result[g][22*i +: 22] = {pixel[x], reference, mode, group_region[g]};
            end
        end

        line = line + 1;
        if (map_lines < 2)
            map_lines = map_lines + 1;
    end
endtask

endmodule
