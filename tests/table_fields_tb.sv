`timescale 1ns/1ps

// Region table fields at the ports of boundary_handler, against the reference model.
//
// Part 1 writes every field of every table entry with random words and reads each register
// back. need is kept within LANES so that no write is refused, and entry r takes enter r and
// exit 15 - r, so that both lock thresholds take all 16 values.
//
// Part 2 runs a two-line swath with enter 12 and exit 1 in every entry, P = 8 and a
// background that never matches at P. The line holds two arrays: a run of 10 matching groups
// (groups 100 to 109), which never reaches enter and stays die-to-die, and a run of 30
// (groups 150 to 179), which locks at its 12th group and is back-filled to its first. Every
// result group is compared with the model, and the model's modes of line 1 are held to the
// specification's.
module table_fields_tb #(
    parameter LANES = 16
);

localparam GROUPS = 256, PIXELS = GROUPS * LANES, WORD = 22 * LANES, LINES = 2;

// register addresses of the *Boundary handler interface*
localparam [11:0] CONTROL = 12'h000, PERIOD = 12'h003, LINE_COUNT = 12'h004;
localparam [11:0] RANGE = 12'h100, CARE = 12'h101, MATCH = 12'h102;

// the ports of boundary_handler, connected by name
reg clk, cfg_clk, rst_n, cfg_rst_n;
reg pix_sol, pix_valid, ref_valid, out_ready, cfg_req, cfg_write, scan_en;
reg [8*LANES-1:0] pix_data, ref_data;
reg [11:0] cfg_addr;
reg [31:0] cfg_wdata;
reg [8:0] scan_in;
wire pix_ready, ref_ready, out_valid, cfg_ack;
wire [WORD-1:0] out_data;
wire [31:0] cfg_rdata;
wire [8:0] scan_out;

boundary_handler dut (.*);

boundary_handler_model #(.LANES(LANES)) model ();

// clock periods in ns, the core's from +period_ns, and the seed of the random words
real       clk_ns = 1.0;
real       cfg_ns = 5.0;
integer    seed = 1;
reg [31:0] rng;

// linear congruential numbers from the seed, so that a reseeded $urandom changes nothing
function automatic [31:0] random_word();
    rng = rng * 32'd1664525 + 32'd1013904223;
    return {rng[15:0], rng[31:16]};
endfunction

function automatic integer random_range(input integer low, input integer high);
    return low + random_word() % (high - low + 1);
endfunction

task automatic fail(input string reason);
    $display("BENCH FAIL: %s (time %0t ps)", reason, $time);
    $finish;
endtask

initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("seed=%d", seed));
    rng = seed;
    clk = 0;
    cfg_clk = 0;
    fork
        forever #(clk_ns / 2.0) clk = ~clk;
        begin
            #0.37;
            forever #(cfg_ns / 2.0) cfg_clk = ~cfg_clk;
        end
    join_none
end

initial begin
    #100000;
    fail("watchdog, run longer than 100 us");
end

// four-phase register access, driven a fifth of a cfg_clk cycle after its edge
task automatic wait_ack(input level, input [11:0] address);
    integer waited;
    waited = 0;
    do begin
        @(posedge cfg_clk);
        waited = waited + 1;
        if (waited > 200)
            fail($sformatf("cfg_ack not %0d 200 cycles into the access to 0x%03x", level, address));
    end while (cfg_ack !== level);
endtask

task automatic access(input write, input [11:0] address, input [31:0] data, output [31:0] rdata);
    @(posedge cfg_clk);
    #(cfg_ns / 5.0);
    cfg_addr = address;
    cfg_write = write;
    cfg_wdata = data;
    cfg_req = 1;
    wait_ack(1, address);
    rdata = cfg_rdata;
    #(cfg_ns / 5.0);
    cfg_req = 0;
    wait_ack(0, address);
endtask

task automatic reg_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    model.host_write(address, data, 0);
    access(1, address, data, unused);
endtask

task automatic reg_check(input [11:0] address);
    reg [31:0] got;
    reg [31:0] want;
    access(0, address, 0, got);
    model.host_read(address, 0, want);
    if (got !== want)
        fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, got, want));
endtask

// part 2 image: striped background, two arrays of period 8
reg [7:0] pattern [0:15];
reg [7:0] image [0:LINES*PIXELS-1];
reg [7:0] die_image [0:LINES*PIXELS-1];

function automatic [7:0] pixel_value(input integer x);
    if (x >= 100 * LANES && x < 110 * LANES)
        return pattern[x % 8] + random_range(0, 1);
    if (x >= 150 * LANES && x < 180 * LANES)
        return pattern[8 + x % 8] + random_range(0, 1);
    return (x / 8 % 2 == 1) ? 8'd60 : 8'd0;
endfunction

// the specification's mode of pixel x in line 1 (*Effective lock*, *Classifier*): die-to-die
// outside the long array, right-only on its first P pixels, left-only on its last P
function automatic [1:0] specified_mode(input integer x);
    if (x < 150 * LANES || x >= 180 * LANES)
        return 2'd3;
    if (x < 150 * LANES + 8)
        return 2'd2;
    if (x >= 180 * LANES - 8)
        return 2'd1;
    return 2'd0;
endfunction

reg [WORD-1:0] expected [0:LINES*GROUPS-1];
integer pix_next;
integer ref_next;
integer out_count;
reg     feeding;

task automatic report_mismatch(input [WORD-1:0] got, input [WORD-1:0] want);
    integer lane;
    lane = 0;
    while (lane < LANES - 1 && got[22*lane +: 22] === want[22*lane +: 22])
        lane = lane + 1;
    fail($sformatf("result group %0d of line %0d differs from the model; first at pixel %0d: mode %0d, expected %0d, word %h, expected %h",
                   out_count % GROUPS, out_count / GROUPS, out_count % GROUPS * LANES + lane,
                   got[22*lane + 4 +: 2], want[22*lane + 4 +: 2], got[22*lane +: 22], want[22*lane +: 22]));
endtask

// sources and results, sampled at the clock edge and driven a fifth of a cycle later
always @(posedge clk) begin
    if (feeding && pix_valid && pix_ready)
        pix_next = pix_next + 1;
    if (feeding && ref_valid && ref_ready)
        ref_next = ref_next + 1;
    if (out_valid) begin
        if (out_count >= LINES * GROUPS)
            fail("result group sent with none expected");
        if (out_data !== expected[out_count])
            report_mismatch(out_data, expected[out_count]);
        out_count = out_count + 1;
    end
    #(clk_ns / 5.0);
    pix_valid = feeding && pix_next < LINES * GROUPS;
    ref_valid = feeding && ref_next < LINES * GROUPS;
    pix_sol = (pix_next % GROUPS == 0);
    for (int i = 0; i < LANES; i = i + 1) begin
        pix_data[8*i +: 8] = image[(pix_next * LANES + i) % (LINES * PIXELS)];
        ref_data[8*i +: 8] = die_image[(ref_next * LANES + i) % (LINES * PIXELS)];
    end
end

initial begin : main
    reg [31:0] data;
    integer r;
    integer n;
    integer x;
    integer g;
    integer waited;

    rst_n = 0;
    cfg_rst_n = 0;
    pix_valid = 0;
    pix_sol = 0;
    pix_data = 0;
    ref_valid = 0;
    ref_data = 0;
    out_ready = 1;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    feeding = 0;
    pix_next = 0;
    ref_next = 0;
    out_count = 0;
    repeat (6) @(posedge cfg_clk);
    #(clk_ns * 0.4);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (20) @(posedge clk);

    // part 1: every table field reads back as written
    for (r = 0; r < 16; r = r + 1) begin
        reg_write(RANGE + 4*r, random_word());
        reg_write(CARE + 4*r, random_word());
        data = random_word();
        data[23:16] = {4'(15 - r), 4'(r)};
        data[12:8] = 5'(random_range(0, LANES));
        reg_write(MATCH + 4*r, data);
    end
    for (r = 0; r < 16; r = r + 1) begin
        reg_check(RANGE + 4*r);
        reg_check(CARE + 4*r);
        reg_check(MATCH + 4*r);
    end

    // part 2: enter 12 in every entry, no entry enabled, so the background entry 0 applies
    for (r = 0; r < 16; r = r + 1) begin
        reg_write(RANGE + 4*r, 0);
        reg_write(CARE + 4*r, 32'hffffffff);
        reg_write(MATCH + 4*r, {8'd0, 4'd1, 4'd12, 3'd0, 5'(LANES - 8), 8'd2});
    end
    reg_write(PERIOD, 8);
    reg_write(LINE_COUNT, LINES);
    for (x = 0; x < 16; x = x + 1)
        pattern[x] = random_range(100, 140);
    model.host_write(CONTROL, 1, 0);
    for (n = 0; n < LINES; n = n + 1) begin
        for (x = 0; x < PIXELS; x = x + 1) begin
            image[n*PIXELS + x] = pixel_value(x);
            die_image[n*PIXELS + x] = random_word();
            model.set_line_pixel(x, image[n*PIXELS + x], die_image[n*PIXELS + x]);
        end
        model.process_line();
        for (g = 0; g < GROUPS; g = g + 1)
            expected[n*GROUPS + g] = model.result[g];
    end
    for (x = 0; x < PIXELS; x = x + 1)
        if (model.result[x / LANES][22*(x % LANES) + 4 +: 2] != specified_mode(x))
            fail($sformatf("model gives pixel %0d of line 1 mode %0d, the specification %0d",
                           x, model.result[x / LANES][22*(x % LANES) + 4 +: 2], specified_mode(x)));

    access(1, CONTROL, 1, data);
    feeding = 1;
    waited = 0;
    while (out_count < LINES * GROUPS) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 5000)
            fail($sformatf("%0d of %0d result groups after 5000 cycles", out_count, LINES * GROUPS));
    end
    repeat (50) @(posedge clk);
    $display("%0d result groups checked", out_count);
    $display("BENCH PASS");
    $finish;
end

endmodule
