`timescale 1ns/1ps

module boundary_handler_tb;

parameter LANES = 16;

localparam GROUPS = 256;
localparam PIXELS = GROUPS * LANES;
localparam WORD = 22 * LANES;
localparam MAX_LINES = 10;
localparam SLOT = MAX_LINES * PIXELS;
localparam JUNK_LINE = 15;

localparam [11:0] CONTROL = 12'h000;
localparam [11:0] STATUS = 12'h001;
localparam [11:0] ERROR = 12'h002;
localparam [11:0] PERIOD = 12'h003;
localparam [11:0] LINE_COUNT = 12'h004;
localparam [11:0] POSITION = 12'h005;
localparam [11:0] LOSSES = 12'h006;
localparam [11:0] RANGE = 12'h100;
localparam [11:0] CARE = 12'h101;
localparam [11:0] MATCH = 12'h102;
localparam [11:0] MAP = 12'h800;

// ports
reg                  clk;
reg                  cfg_clk;
reg                  rst_n;
reg                  cfg_rst_n;
reg  [8*LANES-1:0]   pix_data;
reg                  pix_sol;
reg                  pix_valid;
wire                 pix_ready;
reg  [8*LANES-1:0]   ref_data;
reg                  ref_valid;
wire                 ref_ready;
wire [WORD-1:0]      out_data;
wire                 out_valid;
reg                  out_ready;
reg                  cfg_req;
reg                  cfg_write;
reg  [11:0]          cfg_addr;
reg  [31:0]          cfg_wdata;
wire                 cfg_ack;
wire [31:0]          cfg_rdata;
reg                  scan_en;
reg  [8:0]           scan_in;
wire [8:0]           scan_out;

boundary_handler dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .pix_data  (pix_data),
    .pix_sol   (pix_sol),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

boundary_handler_model #(.LANES(LANES)) model ();

// run options
string  test_name;
integer seed;
integer period_override;
real    clk_ns;
real    cfg_ns;
real    cfg_phase_ns;
real    drive_ns;
real    cfg_drive_ns;
real    watchdog_us;

// random numbers, own generator so that a reseeded $urandom changes nothing
reg [31:0] rng;

function automatic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
endfunction

function automatic integer random_range(input integer low, input integer high);
    return low + random_word() % (high - low + 1);
endfunction

task automatic fail(input string reason);
    $display("BENCH FAIL: %s (time %0t ps, test %s)", reason, $time, test_name);
    $finish;
endtask

// swath images, two slots so that the next swath can wait on the ports
integer     swath_period [0:1];
integer     swath_lines [0:1];
reg [16:0]  swath_range [0:31];
reg [31:0]  swath_care [0:31];
reg [23:0]  swath_match [0:31];
reg [7:0]   image [0:2*SLOT-1];
reg [7:0]   die_image [0:2*SLOT-1];
reg         sol_of [0:2*MAX_LINES*GROUPS-1];

integer     array_count;
integer     array_first [0:3];
integer     array_last [0:3];
integer     array_noise [0:3];
reg [7:0]   pattern [0:4*64-1];
reg         striped;

// source queues, tag = swath * 4096 + line * 256 + group
reg [8*LANES:0]   pix_queue [$];
integer           pix_tags [$];
reg [8*LANES-1:0] ref_queue [$];
integer           ref_tags [$];
reg [WORD-1:0]    expected [$];
integer           expected_tags [$];

// driver settings
integer pix_gap;
integer ref_gap;
integer ref_end_gap;
integer ref_swap_delay;
integer stall_rate;
integer stall_longest;
integer boundary_stall;
integer ready_force;
integer pix_stop_at;
integer ref_stop_at;

// bench state
integer active_swath;
reg     port_closed;
reg     out_closed;
reg     host_abandon;
integer cycle;
reg     core_known;
reg     port_known;
integer core_age;
integer core_up;
integer port_age;
integer swath_pixels;
integer swath_references;
integer out_count;
integer checked;
integer line_start_cycle [0:MAX_LINES-1];
real    line_start_time [0:MAX_LINES-1];
integer low_edges;
integer low_groups;
integer most_stall_groups;
real    ready_drop_time;
real    ready_rise_time;
integer ref_wait;
integer stall_left;
integer stall_mark;
reg [2:0]       ready_history;
reg [WORD-1:0]  out_sample;
reg             hold_unchecked;
reg [31:0]      rdata_sample;

// clocks
initial begin
    clk = 0;
    cfg_clk = 0;
    test_name = "workload";
    seed = 1;
    period_override = 0;
    clk_ns = 1.0;
    cfg_ns = 5.0;
    cfg_phase_ns = 0.37;
    watchdog_us = 200.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period=%d", period_override));
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("cfg_ns=%f", cfg_ns));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    drive_ns = clk_ns / 5.0;
    cfg_drive_ns = cfg_ns / 5.0;
    rng = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (rng == 0)
        rng = 1;
    fork
        forever #(clk_ns / 2.0) clk = ~clk;
        begin
            #(cfg_phase_ns);
            forever #(cfg_ns / 2.0) cfg_clk = ~cfg_clk;
        end
    join_none
end

// watchdog
initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog, run longer than %0.1f us", watchdog_us));
end

// result scoreboard and port protocol checks
task automatic report_mismatch(input [WORD-1:0] got, input [WORD-1:0] want, input integer tag);
    integer lane;
    integer shown;
    reg [21:0] g;
    reg [21:0] w;
    shown = 0;
    $display("result group %0d of line %0d of swath %0d differs from the model",
             tag % 256, tag / 256 % 16, tag / 4096);
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        g = got[22*lane +: 22];
        w = want[22*lane +: 22];
        if (g != w && shown < 6) begin
            $display("  lane %0d pixel %0d: pixel %0d/%0d reference %0d/%0d mode %0d/%0d region %0d/%0d (got/expected)",
                     lane, (tag % 256) * LANES + lane, g[21:14], w[21:14], g[13:6], w[13:6],
                     g[5:4], w[5:4], g[3:0], w[3:0]);
            shown = shown + 1;
        end
    end
    fail($sformatf("result mismatch in group %0d of line %0d", tag % 256, tag / 256 % 16));
endtask

// sources and out_ready, sampled at the edge and driven a fifth of a cycle later
reg pix_taken;
reg ref_taken;

task automatic sample_sources();
    integer tag;
    pix_taken = pix_valid && pix_ready;
    if (pix_taken) begin
        if (pix_queue.size() == 0)
            fail("pixel group taken while none was offered");
        tag = pix_tags.pop_front();
        if (core_age >= 3) begin
            if (port_closed || tag / 4096 != active_swath)
                fail($sformatf("pixel group %0d of line %0d of swath %0d taken outside its swath",
                               tag % 256, tag / 256 % 16, tag / 4096));
            model.accept_pixel(pix_queue[0][8*LANES]);
            swath_pixels = swath_pixels + 1;
        end
        void'(pix_queue.pop_front());
    end

    ref_taken = ref_valid && ref_ready;
    if (ref_taken) begin
        if (ref_queue.size() == 0)
            fail("reference group taken while none was offered");
        tag = ref_tags.pop_front();
        if (core_age >= 3) begin
            if (port_closed || tag / 4096 != active_swath)
                fail($sformatf("reference group %0d of line %0d of swath %0d taken outside its swath",
                               tag % 256, tag / 256 % 16, tag / 4096));
            swath_references = swath_references + 1;
        end
        void'(ref_queue.pop_front());
        if (ref_tags.size() != 0 && ref_tags[0] % 256 == 0 && ref_tags[0] / 256 % 16 != 0)
            ref_wait = random_range(0, ref_swap_delay);
        if (ref_tags.size() != 0 && ref_tags[0] % 256 == 255 && random_range(0, 1) == 1)
            ref_wait = random_range(0, ref_end_gap);
    end
endtask

task automatic drive_sources();
    if (pix_queue.size() == 0)
        pix_valid = 0;
    else if (!(pix_valid && !pix_taken))
        pix_valid = (swath_pixels < pix_stop_at || pix_tags[0] / 4096 != active_swath) &&
                    random_range(0, 99) >= pix_gap;
    if (pix_queue.size() != 0)
        {pix_sol, pix_data} = pix_queue[0];

    if (ref_wait > 0)
        ref_wait = ref_wait - 1;
    if (ref_queue.size() == 0)
        ref_valid = 0;
    else if (!(ref_valid && !ref_taken))
        ref_valid = (swath_references < ref_stop_at || ref_tags[0] / 4096 != active_swath) &&
                    ref_wait == 0 && random_range(0, 99) >= ref_gap;
    if (ref_queue.size() != 0)
        ref_data = ref_queue[0];

    if (ready_force >= 0) begin
        if (out_ready && ready_force == 0)
            ready_drop_time = $realtime;
        if (!out_ready && ready_force == 1)
            ready_rise_time = $realtime;
        out_ready = ready_force[0];
    end else if (stall_left > 0) begin
        out_ready = 0;
        stall_left = stall_left - 1;
    end else if ((boundary_stall != 0 && (out_count + boundary_stall) % GROUPS == 0 && out_count != stall_mark) ||
                 random_range(0, 999) < stall_rate) begin
        stall_mark = out_count;
        out_ready = 0;
        stall_left = random_range(0, stall_longest - 1);
    end else
        out_ready = 1;
endtask

reg rst_sample;
task automatic check_results();
    integer tag;
    if (port_closed && core_age >= 3 && (pix_ready || ref_ready))
        fail($sformatf("pix_ready %0d ref_ready %0d while the core is in reset or idle", pix_ready, ref_ready));

    if (out_valid && core_age >= 4) begin
        if (out_closed)
            fail("result group sent while the block is idle, reset or aborted");
        if (expected.size() == 0)
            fail("result group sent with none expected");
        tag = expected_tags[0];
        if (out_data != expected[0])
            report_mismatch(out_data, expected[0], tag);
        if (tag % 256 == 0) begin
            line_start_cycle[tag / 256 % 16] = cycle;
            line_start_time[tag / 256 % 16] = $realtime;
        end
        void'(expected.pop_front());
        void'(expected_tags.pop_front());
        out_count = out_count + 1;
        checked = checked + 1;
    end

    // The output register holds from the second edge after out_ready is sampled low.
    // Reset and abort open every clock gate, so neither is checked here.
    if (core_up >= 6 && !hold_unchecked && !ready_history[2] && out_data !== out_sample)
        fail("out_data changed while the pipeline was stalled on out_ready");
    out_sample = out_data;
    ready_history = {ready_history[1:0], out_ready};

    // at most three groups from the edge where out_ready is first sampled low
    if (core_age >= 4) begin
        if (!out_ready) begin
            low_edges = low_edges + 1;
            if (out_valid)
                low_groups = low_groups + 1;
            if (out_valid && low_edges > 3)
                fail($sformatf("result group sent at the %0d. edge with out_ready low", low_edges));
            if (low_groups > most_stall_groups)
                most_stall_groups = low_groups;
        end else begin
            low_edges = 0;
            low_groups = 0;
        end
    end
endtask

always @(posedge clk) begin : clock_edge
    cycle = cycle + 1;

    // a domain that has not yet been reset is not judged
    if (!rst_n)
        core_known = 1;
    if (!rst_n && rst_sample)
        core_age = 0;
    else if (core_known && core_age < 1000000)
        core_age = core_age + 1;
    if (!rst_n || !core_known)
        core_up = 0;
    else if (core_up < 1000000)
        core_up = core_up + 1;
    rst_sample = rst_n;
    sample_sources();
    check_results();
    #(drive_ns);
    drive_sources();
end

reg port_sample;
reg ack_sample;
always @(posedge cfg_clk) begin : port_monitor
    if (!cfg_rst_n)
        port_known = 1;
    if (!cfg_rst_n && port_sample)
        port_age = 0;
    else if (port_known && port_age < 1000000)
        port_age = port_age + 1;

    // read data is presented with the acknowledge and held until the next one
    if (port_known && cfg_rst_n && port_sample && cfg_rdata !== rdata_sample && !(cfg_ack && !ack_sample))
        fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x without a rising cfg_ack", rdata_sample, cfg_rdata));
    rdata_sample = cfg_rdata;
    port_sample = cfg_rst_n;
    if (port_age == 3 && cfg_ack)
        fail("cfg_ack high after the third edge of the register port reset");
    if (port_age >= 3 && !host_abandon) begin
        if (cfg_ack && !ack_sample && !cfg_req)
            fail("cfg_ack rose without a request");
        if (!cfg_ack && ack_sample && cfg_req)
            fail("cfg_ack fell while cfg_req was high");
    end
    ack_sample = cfg_ack;
end

// register port host
task automatic host_access(input write, input [11:0] address, input [31:0] data, input immediate,
                           output [31:0] rdata, output ok);
    integer waited;
    ok = 0;
    rdata = 0;
    if (!immediate)
        @(posedge cfg_clk);
    #(cfg_drive_ns);
    if (host_abandon)
        return;
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    cfg_req = 1;
    waited = 0;
    forever begin
        @(posedge cfg_clk);
        if (host_abandon)
            return;
        if (cfg_ack)
            break;
        waited = waited + 1;
        if (waited > 200)
            fail($sformatf("no cfg_ack for the request to 0x%03x", address));
    end
    rdata = cfg_rdata;
    #(cfg_drive_ns);
    cfg_req = 0;
    waited = 0;
    forever begin
        @(posedge cfg_clk);
        if (host_abandon)
            return;
        if (!cfg_ack)
            break;
        waited = waited + 1;
        if (waited > 200)
            fail($sformatf("cfg_ack stays high after the request to 0x%03x", address));
    end
    ok = 1;
endtask

task automatic port_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    reg ok;
    host_access(1, address, data, 0, unused, ok);
    if (!ok)
        fail("register write abandoned");
endtask

task automatic reg_write(input [11:0] address, input [31:0] data, input busy);
    model.host_write(address, data, busy);
    port_write(address, data);
endtask

task automatic reg_read(input [11:0] address, output [31:0] data);
    reg ok;
    host_access(0, address, 0, 0, data, ok);
    if (!ok)
        fail("register read abandoned");
endtask

task automatic reg_check(input [11:0] address, input busy);
    reg [31:0] got;
    reg [31:0] want;
    reg_read(address, got);
    model.host_read(address, busy, want);
    if (got !== want)
        fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, got, want));
endtask

task automatic wait_idle();
    reg [31:0] status;
    integer polls;
    polls = 0;
    forever begin
        reg_read(STATUS, status);
        if (status[1:0] == 2'b00)
            break;
        if (status[0] && !model.run)
            fail("STATUS shows run after the last pixel group or an abort");
        polls = polls + 1;
        if (polls > 100)
            fail("busy does not fall after the swath");
    end
endtask

// resets at their minimum length, asserted between clock edges
task automatic reset_pulse(input core, input port);
    #(clk_ns * random_range(10, 90) / 100.0);
    if (core) begin
        rst_n = 0;
        port_closed = 1;
        out_closed = 1;
    end
    if (port) begin
        cfg_rst_n = 0;
        host_abandon = 1;
        cfg_req = 0;
    end
    fork
        if (core) begin
            @(posedge clk);
            @(posedge clk);
            #(clk_ns * 0.3);
            rst_n = 1;
        end
        if (port) begin
            fork
                repeat (4) @(posedge cfg_clk);
                repeat (2) @(posedge clk);
            join
            #(clk_ns * 0.3);
            cfg_rst_n = 1;
        end
    join
    if (core)
        model.reset_core();
    host_abandon = 0;
endtask

task automatic flush_sources();
    pix_queue.delete();
    pix_tags.delete();
    ref_queue.delete();
    ref_tags.delete();
    pix_valid = 0;
    ref_valid = 0;
    ref_wait = 0;
endtask

task automatic flush_results();
    expected.delete();
    expected_tags.delete();
endtask

// stimulus
function automatic reg [7:0] pixel_value(input integer slot, input integer x);
    integer a;
    integer value;
    for (a = 0; a < array_count; a = a + 1)
        if (x >= array_first[a] && x <= array_last[a]) begin
            value = pattern[64*a + (x - array_first[a]) % swath_period[slot]] + random_range(0, array_noise[a]);
            return (value > 255) ? 8'd255 : value[7:0];
        end
    if (striped)
        return (x / swath_period[slot] % 2 == 1) ? 8'd60 : 8'd0;
    return random_word() % 256;
endfunction

task automatic set_region(input integer slot, input integer r, input integer first, input integer last,
                          input integer enable, input [31:0] care, input integer tol, input integer need,
                          input integer enter, input integer leave);
    swath_range[16*slot + r] = {enable[0], last[7:0], first[7:0]};
    swath_care[16*slot + r] = care & ((32'd1 << LANES) - 1);
    swath_match[16*slot + r] = {leave[3:0], enter[3:0], 3'd0, need[4:0], tol[7:0]};
endtask

task automatic random_regions(input integer slot);
    integer r;
    integer first;
    integer last;
    integer enter;
    reg [31:0] care;
    for (r = 0; r < 16; r = r + 1) begin
        first = random_range(0, 255);
        last = first + random_range(0, 60);
        enter = random_range(1, 6);
        care = (random_range(0, 3) == 0) ? random_word() : 32'hffffffff;
        set_region(slot, r, first, last > 255 ? 255 : last,
                   r != 0 && random_range(0, 2) == 0, care, random_range(0, 8),
                   random_range(LANES / 4, LANES), enter, random_range(0, enter));
    end
endtask

task automatic random_arrays(input integer slot);
    integer a;
    integer k;
    array_count = random_range(1, 4);
    for (a = 0; a < array_count; a = a + 1) begin
        array_first[a] = random_range(0, PIXELS - 64);
        array_last[a] = array_first[a] + random_range(2 * swath_period[slot], PIXELS / 3);
        array_noise[a] = random_range(0, 3);
        for (k = 0; k < 64; k = k + 1)
            pattern[64*a + k] = random_range(20, 230);
    end
endtask

task automatic fill_image(input integer slot);
    integer n;
    integer x;
    integer g;
    for (n = 0; n < swath_lines[slot]; n = n + 1) begin
        for (x = 0; x < PIXELS; x = x + 1) begin
            image[slot*SLOT + n*PIXELS + x] = pixel_value(slot, x);
            die_image[slot*SLOT + n*PIXELS + x] = random_word() % 256;
        end
        for (g = 0; g < GROUPS; g = g + 1)
            sol_of[slot*MAX_LINES*GROUPS + n*GROUPS + g] = (g == 0);
    end
endtask

task automatic make_swath(input integer slot, input integer period, input integer lines);
    swath_period[slot] = (period_override != 0) ? period_override : period;
    swath_lines[slot] = lines;
    striped = 0;
    random_regions(slot);
    random_arrays(slot);
    fill_image(slot);
endtask

// queue a swath on both sources, after some groups that the block must discard
task automatic load_sources(input integer slot, input integer swath, input integer junk);
    integer n;
    integer g;
    integer i;
    reg [8*LANES-1:0] group;
    for (g = 0; g < junk; g = g + 1) begin
        for (i = 0; i < 2*LANES; i = i + 4)
            group[4*i +: 16] = random_word();
        pix_queue.push_back({1'b0, group});
        pix_tags.push_back(swath * 4096 + JUNK_LINE * 256 + g);
    end
    for (n = 0; n < swath_lines[slot]; n = n + 1)
        for (g = 0; g < GROUPS; g = g + 1) begin
            for (i = 0; i < LANES; i = i + 1)
                group[8*i +: 8] = image[slot*SLOT + n*PIXELS + g*LANES + i];
            pix_queue.push_back({sol_of[slot*MAX_LINES*GROUPS + n*GROUPS + g], group});
            pix_tags.push_back(swath * 4096 + n * 256 + g);
            for (i = 0; i < LANES; i = i + 1)
                group[8*i +: 8] = die_image[slot*SLOT + n*PIXELS + g*LANES + i];
            ref_queue.push_back(group);
            ref_tags.push_back(swath * 4096 + n * 256 + g);
        end
endtask

// program the swath, fill the scoreboard from the model and set run
task automatic start_swath(input integer slot, input integer swath);
    integer r;
    integer n;
    integer x;
    integer g;
    for (r = 0; r < 16; r = r + 1) begin
        if (model.range_word[r] != swath_range[16*slot + r])
            reg_write(RANGE + 4*r, swath_range[16*slot + r], 0);
        if (model.care[r] != swath_care[16*slot + r][LANES-1:0])
            reg_write(CARE + 4*r, swath_care[16*slot + r], 0);
        if (model.match_word[r] != swath_match[16*slot + r])
            reg_write(MATCH + 4*r, swath_match[16*slot + r], 0);
    end
    reg_write(PERIOD, swath_period[slot], 0);
    reg_write(LINE_COUNT, swath_lines[slot], 0);

    model.host_write(CONTROL, 1, 0);
    flush_results();
    for (n = 0; n < swath_lines[slot]; n = n + 1) begin
        for (x = 0; x < PIXELS; x = x + 1)
            model.set_line_pixel(x, image[slot*SLOT + n*PIXELS + x], die_image[slot*SLOT + n*PIXELS + x]);
        model.process_line();
        for (g = 0; g < GROUPS; g = g + 1) begin
            expected.push_back(model.result[g]);
            expected_tags.push_back(swath * 4096 + n * 256 + g);
        end
    end

    active_swath = swath;
    swath_pixels = 0;
    swath_references = 0;
    out_count = 0;
    port_closed = 0;
    out_closed = 0;
    port_write(CONTROL, 1);
endtask

task automatic wait_results();
    integer last_count;
    integer quiet;
    last_count = out_count;
    quiet = 0;
    while (expected.size() != 0) begin
        @(posedge clk);
        if (out_count != last_count) begin
            last_count = out_count;
            quiet = 0;
        end else begin
            quiet = quiet + 1;
            if (quiet > 20000)
                fail($sformatf("no result group for 20000 cycles, %0d still expected", expected.size()));
        end
    end
endtask

task automatic check_readback(input integer reads);
    integer k;
    integer older;
    for (older = 0; older < model.map_lines; older = older + 1) begin
        reg_check(MAP + older * 1024 + 3, 0);
        for (k = 0; k < reads; k = k + 1)
            reg_check(MAP + older * 1024 + random_range(0, 1023), 0);
    end
endtask

task automatic finish_swath();
    wait_results();
    wait_idle();
    port_closed = 1;
    out_closed = 1;
    reg_check(ERROR, 0);
    reg_check(LOSSES, 0);
    check_readback(16);
endtask

task automatic run_swath(input integer slot, input integer swath, input integer junk);
    load_sources(slot, swath, junk);
    start_swath(slot, swath);
    finish_swath();
endtask

task automatic expect_mode(input integer first, input integer last, input [1:0] mode);
    integer x;
    reg [21:0] word;
    for (x = first; x <= last; x = x + 1) begin
        word = model.result[x / LANES][22*(x % LANES) +: 22];
        if (word[5:4] != mode)
            fail($sformatf("model gives pixel %0d mode %0d, the specification %0d", x, word[5:4], mode));
    end
endtask

task automatic quiet_traffic();
    pix_gap = 0;
    ref_gap = 0;
    ref_end_gap = 0;
    ref_swap_delay = 0;
    stall_rate = 0;
    stall_longest = 1;
    boundary_stall = 0;
    ready_force = 1;
    pix_stop_at = 1 << 30;
    ref_stop_at = 1 << 30;
endtask

task automatic busy_traffic();
    pix_gap = random_range(0, 30);
    ref_gap = random_range(0, 30);
    ref_end_gap = 40;
    ref_swap_delay = 300;
    stall_rate = random_range(20, 80);
    stall_longest = 6;
    boundary_stall = random_range(0, 12);
    ready_force = -1;
endtask

// groups that no swath may take, offered on both inputs
task automatic offer_junk(input integer count);
    integer g;
    for (g = 0; g < count; g = g + 1) begin
        pix_queue.push_back({1'b1, {LANES{8'h5a}}});
        pix_tags.push_back(0);
        ref_queue.push_back({LANES{8'ha5}});
        ref_tags.push_back(0);
    end
endtask

// power-on reset of both domains at minimum length, from whatever state
task automatic power_on();
    reg [31:0] data;
    reg ok;
    rst_n = 0;
    cfg_rst_n = 0;
    port_closed = 1;
    out_closed = 1;
    offer_junk(4);
    fork
        begin
            @(posedge clk);
            @(posedge clk);
            #(clk_ns * 0.4);
            rst_n = 1;
        end
        begin
            repeat (4) @(posedge cfg_clk);
            #(cfg_ns * 0.1);
            cfg_rst_n = 1;
        end
    join
    host_access(0, PERIOD, 0, 1, data, ok);
    if (!ok || data != 8)
        fail($sformatf("PERIOD reads 0x%08x in the first access after reset", data));
    repeat (20) @(posedge clk);
    flush_sources();
endtask

task automatic check_reset_values();
    integer r;
    reg_check(CONTROL, 0);
    reg_check(STATUS, 0);
    reg_check(ERROR, 0);
    reg_check(PERIOD, 0);
    reg_check(LINE_COUNT, 0);
    reg_check(POSITION, 0);
    reg_check(LOSSES, 0);
    for (r = 0; r < 16; r = r + 1) begin
        reg_check(RANGE + 4*r, 0);
        reg_check(CARE + 4*r, 0);
        reg_check(MATCH + 4*r, 0);
    end
endtask

// tests
task automatic test_workload();
    integer k;
    integer longest;
    real stall_start;
    real full_end;
    quiet_traffic();
    make_swath(0, 16, MAX_LINES);
    load_sources(0, 1, 0);
    start_swath(0, 1);
    while (out_count < 6 * GROUPS + 100)
        @(posedge clk);
    ready_force = 0;
    @(posedge clk);
    @(posedge clk);
    full_end = ready_drop_time;
    repeat (20) @(posedge clk);
    stall_start = $realtime;
    repeat (1000) @(posedge clk);
    ready_force = 1;
    @(posedge clk);
    @(posedge clk);
    finish_swath();
    longest = 0;
    for (k = 1; k < 6; k = k + 1)
        if (line_start_cycle[k + 1] - line_start_cycle[k] > longest)
            longest = line_start_cycle[k + 1] - line_start_cycle[k];
    $display("FIGURE line_cycles %0d", longest);
    $display("FIGURE stall_groups %0d", most_stall_groups);
    $display("FIGURE full_start_ns %0.1f", line_start_time[1]);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE stall_start_ns %0.1f", stall_start);
    $display("FIGURE stall_end_ns %0.1f", ready_rise_time);
endtask

task automatic test_stalls();
    integer s;
    for (s = 1; s <= 3; s = s + 1) begin
        busy_traffic();
        make_swath(s % 2, s == 1 ? 8 : s == 2 ? 64 : random_range(8, 64), 3);
        run_swath(s % 2, s, random_range(0, 3));
    end
endtask

task automatic test_edges();
    integer s;
    integer n;

    // left edge: array from pixel 1024 after background that never matches at P
    quiet_traffic();
    swath_period[0] = 8;
    swath_lines[0] = 2;
    striped = 1;
    array_count = 1;
    array_first[0] = 1024;
    array_last[0] = 2047;
    array_noise[0] = 1;
    for (n = 0; n < 64; n = n + 1)
        pattern[n] = random_range(100, 140);
    for (n = 0; n < 16; n = n + 1)
        set_region(0, n, 0, 0, 0, 32'hffffffff, 2, LANES / 2, 4, 1);
    fill_image(0);
    load_sources(0, 1, 2);
    start_swath(0, 1);
    expect_mode(1024, 1031, 2);
    finish_swath();

    // Start the array at group 50 with enter at 15, so that the lock rises at group 64 and
    // the back-fill reaches across the upper nibble boundary of the group number. Only
    // LANES - 8 pixels of group 50 match on the left, so need is set to that to keep the
    // group inside the run at any lane count.
    swath_period[1] = 8;
    swath_lines[1] = 2;
    array_first[0] = 50 * LANES;
    for (n = 0; n < 16; n = n + 1)
        set_region(1, n, 0, 0, 0, 32'hffffffff, 2, LANES - 8, 15, 1);
    fill_image(1);
    load_sources(1, 2, 0);
    start_swath(1, 2);
    expect_mode(50 * LANES, 50 * LANES + 7, 2);
    expect_mode(50 * LANES + 8, 64 * LANES - 1, 0);
    finish_swath();

    // right edge inside a group: array ends at pixel 1020
    busy_traffic();
    swath_lines[1] = 3;
    array_first[0] = 256;
    array_last[0] = 1020;
    for (n = 0; n < 16; n = n + 1)
        set_region(1, n, 0, 0, 0, 32'hffffffff, 3, LANES * 3 / 4, 3, 1);
    swath_period[1] = 8;
    fill_image(1);
    load_sources(1, 3, 0);
    start_swath(1, 3);
    expect_mode(1013, 1020, 1);
    expect_mode(1021, 1023, 3);
    finish_swath();

    // widest period with random edges and regions
    busy_traffic();
    make_swath(0, 64, 2);
    run_swath(0, 4, 1);

    // back to back with both sources offering the next swath at once
    quiet_traffic();
    make_swath(1, random_range(8, 64), 2);
    load_sources(1, 5, 0);
    for (s = 5; s <= 7; s = s + 1) begin
        make_swath((s + 1) % 2, random_range(8, 64), s == 6 ? 1 : 2);
        load_sources((s + 1) % 2, s + 1, 0);
        start_swath(s % 2, s);
        finish_swath();
    end
endtask

task automatic test_registers();
    reg [31:0] data;

    check_reset_values();

    // range checks
    reg_write(PERIOD, 0, 0);
    reg_write(PERIOD, 7, 0);
    reg_write(PERIOD, 65, 0);
    reg_check(PERIOD, 0);
    reg_check(ERROR, 0);
    reg_write(ERROR, 32'h2, 0);
    reg_check(ERROR, 0);
    reg_write(PERIOD, 64, 0);
    reg_check(PERIOD, 0);
    reg_write(PERIOD, 8, 0);
    reg_write(LINE_COUNT, 0, 0);
    reg_write(MATCH + 4*5, {8'h21, 3'd0, 5'(LANES + 1), 8'd7}, 0);
    reg_check(LINE_COUNT, 0);
    reg_check(MATCH + 4*5, 0);
    reg_check(ERROR, 0);

    // unlisted addresses and bits
    reg_write(12'h007, 32'hffffffff, 0);
    reg_write(RANGE + 4*3 + 1, 32'hffffffff, 0);
    reg_write(CARE + 4*7, 32'h5555aaaa, 0);
    reg_write(RANGE + 4*7, 32'hfffe1234, 0);
    reg_check(12'h007, 0);
    reg_check(12'h0ff, 0);
    reg_check(RANGE + 4*3 + 1, 0);
    reg_check(12'h140, 0);
    reg_check(12'h7ff, 0);
    reg_check(CARE + 4*7, 0);
    reg_check(RANGE + 4*7, 0);
    reg_write(ERROR, 32'h1f, 0);
    reg_check(ERROR, 0);

    // swath with sol errors, a pause, and refused accesses while running
    busy_traffic();
    make_swath(0, random_range(8, 64), 3);
    sol_of[1*GROUPS + 0] = 0;
    sol_of[2*GROUPS + 9] = 1;
    load_sources(0, 1, 3);
    pix_stop_at = 300;
    start_swath(0, 1);
    while (swath_pixels < 300)
        @(posedge clk);
    repeat (10) @(posedge clk);
    reg_check(POSITION, 1);
    reg_check(STATUS, 1);
    reg_write(PERIOD, 20, 1);
    reg_write(RANGE + 4*2, 32'h10203, 1);
    reg_write(CONTROL, 1, 1);
    reg_check(MAP + 5, 1);
    reg_check(ERROR, 1);
    pix_stop_at = 1 << 30;

    // tail: hold the output once every pixel group is in
    while (model.run)
        @(posedge clk);
    ready_force = 0;
    repeat (5) @(posedge clk);
    reg_check(STATUS, 1);
    reg_write(MATCH + 4*0, 32'h00140805, 1);
    reg_write(CONTROL, 0, 1);
    reg_check(MAP + 1024 + 17, 1);
    reg_write(CONTROL, 1, 1);
    reg_check(PERIOD, 1);
    reg_check(STATUS, 1);
    repeat (50) @(posedge clk);
    ready_force = -1;
    finish_swath();

    // sticky bits clear one at a time
    reg_read(ERROR, data);
    if (data[4:0] != 5'b11101)
        fail($sformatf("ERROR reads 0x%02x after the swath, expected 0x1d", data));
    reg_write(ERROR, 32'h1, 0);
    reg_check(ERROR, 0);
    reg_write(ERROR, 32'h14, 0);
    reg_check(ERROR, 0);
    reg_write(ERROR, 32'h8, 0);
    reg_check(ERROR, 0);

    // single line swath, only the last line reads back
    quiet_traffic();
    make_swath(1, random_range(8, 64), 1);
    run_swath(1, 2, 0);
endtask

task automatic test_abort();
    reg [31:0] data;
    integer s;

    // abort in flowing traffic, while stalled on out_ready and while waiting for a reference line
    for (s = 0; s < 3; s = s + 1) begin
        busy_traffic();
        if (s == 1)
            stall_rate = 0;
        make_swath(0, random_range(8, 64), 3);
        load_sources(0, 2*s + 1, random_range(0, 2));
        if (s == 2)
            ref_stop_at = GROUPS + 100;
        start_swath(0, 2*s + 1);
        while (out_count < 200)
            @(posedge clk);
        if (s == 1)
            ready_force = 0;
        if (s == 2)
            while (swath_references < ref_stop_at)
                @(posedge clk);
        repeat (random_range(20, 300)) @(posedge clk);
        hold_unchecked = 1;
        reg_write(CONTROL, 0, 1);
        flush_results();
        flush_sources();
        port_closed = 1;
        out_closed = 1;
        reg_check(STATUS, 0);
        ready_force = 1;
        ref_stop_at = 1 << 30;
        repeat (30) @(posedge clk);
        hold_unchecked = 0;

        // the next swath waits on both ports, then runs clean
        quiet_traffic();
        make_swath(1, random_range(8, 64), 2);
        load_sources(1, 2*s + 2, 1);
        repeat (30) @(posedge clk);
        start_swath(1, 2*s + 2);
        finish_swath();
    end
    reg_read(ERROR, data);
    if (data != 0)
        fail($sformatf("ERROR reads 0x%02x after aborts", data));
endtask

task automatic restart_after_reset(input string which);
    reg [31:0] data;
    reg ok;
    host_access(0, PERIOD, 0, 1, data, ok);
    if (!ok || data != 8)
        fail($sformatf("PERIOD reads 0x%08x in the first access after the %s", data, which));
    check_reset_values();
    flush_results();
    flush_sources();
endtask

task automatic test_resets();
    reg [31:0] data;
    reg ok;

    check_reset_values();

    // core reset alone in mid-line, both sources still offering
    busy_traffic();
    make_swath(0, random_range(9, 64), 3);
    load_sources(0, 1, 0);
    start_swath(0, 1);
    while (swath_pixels < GROUPS + 100)
        @(posedge clk);
    reset_pulse(1, 0);
    restart_after_reset("core reset");

    // the streams restart, pixels from the rest of the line
    busy_traffic();
    make_swath(1, random_range(8, 64), 3);
    load_sources(1, 2, random_range(20, 60));
    start_swath(1, 2);

    // register port reset alone during traffic, the swath runs on
    while (swath_pixels < GROUPS + 50)
        @(posedge clk);
    reset_pulse(0, 1);
    host_access(0, LINE_COUNT, 0, 1, data, ok);
    if (!ok || data != 3)
        fail($sformatf("LINES reads 0x%08x after the register port reset", data));
    finish_swath();

    // both resets together with out_ready low
    busy_traffic();
    make_swath(0, random_range(8, 64), 2);
    load_sources(0, 3, 0);
    start_swath(0, 3);
    while (out_count < 300)
        @(posedge clk);
    ready_force = 0;
    repeat (random_range(1, 6)) @(posedge clk);
    reset_pulse(1, 1);
    restart_after_reset("core reset");
    ready_force = 1;

    busy_traffic();
    make_swath(1, random_range(8, 64), 2);
    load_sources(1, 4, 2);
    start_swath(1, 4);
    finish_swath();
endtask

// each reset alone at its minimum length from a random start, the other domain unreset until its turn
task automatic test_reset_alone();
    string first;
    reg [31:0] data;
    reg ok;

    first = "port";
    void'($value$plusargs("first=%s", first));
    port_closed = 1;
    out_closed = 1;
    offer_junk(64);

    rst_n = 1;
    cfg_rst_n = 1;
    if (first == "port") begin
        reset_pulse(0, 1);

        // the core has not been reset, so only the handshake is judged
        host_access(0, PERIOD, 0, 1, data, ok);
        if (!ok)
            fail("first request after the register port reset not served");

        repeat (random_range(1, 20)) @(posedge clk);
        flush_sources();
        offer_junk(16);
        reset_pulse(1, 0);
        restart_after_reset("core reset");
    end else if (first == "core") begin
        // With cfg_req low the unreset port is idle within a few cfg_clk cycles. The core reset
        // waits for that, because a stray access after it would be legal and spoil the checks.
        repeat (60) @(posedge clk);
        flush_sources();
        offer_junk(16);
        reset_pulse(1, 0);

        // readies stay low with groups offered
        repeat (20) @(posedge clk);
        reset_pulse(0, 1);
        restart_after_reset("register port reset");
    end else
        fail({"unknown first reset ", first});

    busy_traffic();
    make_swath(0, random_range(8, 64), 2);
    run_swath(0, 1, random_range(0, 3));
endtask

// a reset in every cycle of a register transfer
task automatic test_port_resets();
    integer span;
    integer kind;
    integer delay;
    integer direction;
    integer old_period;
    integer new_period;
    reg write;
    reg [31:0] data;
    reg ok;
    reg ok_after;

    // clk edges of one undisturbed transfer, from the cfg_clk edge before the request to its end
    span = 0;
    ok = 0;
    fork
        host_access(0, PERIOD, 0, 0, data, ok);
        begin
            @(posedge cfg_clk);
            while (!ok) begin
                @(posedge clk);
                span = span + 1;
            end
        end
    join
    if (span < 4 * cfg_ns / clk_ns)
        fail($sformatf("a register transfer took only %0d clk edges", span));
    $display("register transfer of %0d clk edges", span);

    for (kind = 0; kind < 3; kind = kind + 1)
        for (delay = 0; delay <= span; delay = delay + 1)
            for (direction = 0; direction < 2; direction = direction + 1) begin
                old_period = random_range(9, 36);
                new_period = random_range(37, 64);
                write = direction[0];
                reg_write(PERIOD, old_period, 0);
                reg_write(LINE_COUNT, 7, 0);
                ok = 0;
                fork
                    host_access(write, PERIOD, new_period, 0, data, ok);
                    begin
                        @(posedge cfg_clk);
                        repeat (delay) @(posedge clk);
                        reset_pulse(kind != 1, kind != 0);
                    end
                join
                if (kind == 0) begin
                    if (!ok)
                        fail("register transfer lost across a core reset");
                    if (!write && data != old_period && data != 8)
                        fail($sformatf("read across a core reset returns 0x%08x", data));
                end
                host_access(0, PERIOD, 0, 1, data, ok_after);
                if (!ok_after)
                    fail("first access after the reset not served");
                if (kind == 0 && data != 8 && !(write && data == new_period))
                    fail($sformatf("PERIOD 0x%08x after a core reset during a transfer", data));
                if (kind == 1 && data != old_period && !(write && data == new_period))
                    fail($sformatf("PERIOD 0x%08x after a port reset during a transfer", data));
                if (kind == 2 && data != 8)
                    fail($sformatf("PERIOD 0x%08x after both resets during a transfer", data));
                model.period = data;
                if (kind == 1)
                    reg_check(LINE_COUNT, 0);
                else
                    reg_check(ERROR, 0);
                repeat (random_range(0, 7)) @(posedge clk);
            end
    check_reset_values();
endtask

// main sequence
initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    rst_sample = 1;
    port_sample = 1;
    ack_sample = 0;
    core_age = 0;
    core_up = 0;
    port_age = 0;
    cycle = 0;
    core_known = 0;
    port_known = 0;
    out_count = 0;
    checked = 0;
    low_edges = 0;
    low_groups = 0;
    most_stall_groups = 0;
    active_swath = -1;
    swath_pixels = 0;
    swath_references = 0;
    host_abandon = 0;
    ref_wait = 0;
    stall_left = 0;
    stall_mark = -1;
    ready_history = 3'b111;
    out_sample = 0;
    hold_unchecked = 0;
    rdata_sample = 0;
    ready_drop_time = 0.0;
    ready_rise_time = 0.0;
    scan_en = 0;
    scan_in = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    pix_valid = 1;
    pix_sol = 1;
    pix_data = 0;
    ref_valid = 1;
    ref_data = 0;
    out_ready = 0;
    quiet_traffic();
    #0.01;
    if (test_name != "reset_alone")
        power_on();

    case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "edges": test_edges();
        "registers": test_registers();
        "abort": test_abort();
        "resets": test_resets();
        "port_resets": test_port_resets();
        "reset_alone": test_reset_alone();
        default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    $display("%0d result groups checked in %0d cycles", checked, cycle);
    $display("BENCH PASS");
    $finish;
end

endmodule
