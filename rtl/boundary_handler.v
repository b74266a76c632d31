module boundary_handler #(
    parameter LANES = 16
) (
    input                   clk,
    input                   cfg_clk,
    input                   rst_n,
    input                   cfg_rst_n,
    input  [8*LANES-1:0]    pix_data,
    input                   pix_sol,
    input                   pix_valid,
    output                  pix_ready,
    input  [8*LANES-1:0]    ref_data,
    input                   ref_valid,
    output                  ref_ready,
    output [22*LANES-1:0]   out_data,
    output                  out_valid,
    input                   out_ready,
    input                   cfg_req,
    input                   cfg_write,
    input  [11:0]           cfg_addr,
    input  [31:0]           cfg_wdata,
    output                  cfg_ack,
    output [31:0]           cfg_rdata,
    input                   scan_en,
    input  [8:0]            scan_in,
    output [8:0]            scan_out
);

    localparam D = (64 + LANES - 1) / LANES;
    localparam PAIRS = (LANES + 1) / 2;
    localparam BITS = 8 * LANES;

    // chains are stitched after placement
    assign scan_out = 9'd0;

    // resets
    wire [2:0] core_reset_sync;
    wire [1:0] port_reset_core_sync;
    wire [1:0] port_reset_cfg_sync;

    synchronizer #(.STAGES(3)) u_core_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_sync)
    );

    synchronizer #(.STAGES(2)) u_port_reset_core_sync (
        .clk (clk),
        .d   (cfg_rst_n),
        .q   (port_reset_core_sync)
    );

    synchronizer #(.STAGES(2)) u_port_reset_cfg_sync (
        .clk (cfg_clk),
        .d   (cfg_rst_n),
        .q   (port_reset_cfg_sync)
    );

    // ready registers enter and leave reset one edge before the rest of the core
    wire reset_ready = ~core_reset_sync[1];
    wire reset = ~core_reset_sync[2];
    wire port_reset = ~port_reset_core_sync[1];
    wire cfg_reset = ~port_reset_cfg_sync[1];

    // control
    wire access;
    wire access_write;
    wire [11:0] access_address;
    wire [31:0] access_data;
    wire [31:0] read_data;
    wire run;
    wire start;
    wire abort;
    wire [6:0] period;
    wire [15:0] lines;
    wire table_write;
    wire [3:0] table_entry;
    wire [1:0] table_field;
    wire [31:0] table_read_data;
    wire readback_read;
    wire [7:0] readback_group;
    wire readback_odd;
    wire last_odd;
    wire [BITS-1:0] readback_word;
    wire [1:0] readback_locks;
    wire [1:0] losses;
    wire [7:0] position_group;
    wire [15:0] position_line;
    wire swath_done;
    wire sol_extra;
    wire sol_missing;

    // stall
    wire [PAIRS-1:0] enable_pair;
    wire enable_control;
    wire enable_memory;
    wire hold_request;
    wire pixel_accept;

    // pipeline
    wire [BITS*(2*D+1)-1:0] window;
    wire centre_valid;
    wire [7:0] centre_group;
    wire centre_odd;
    wire centre_first;
    wire window_active;

    wire [BITS-1:0] select_pixel;
    wire [BITS-1:0] select_left;
    wire [BITS-1:0] select_right;
    wire [LANES-1:0] select_left_valid;
    wire [LANES-1:0] select_right_valid;
    wire select_valid;
    wire [7:0] select_group;
    wire select_odd;
    wire select_first;

    wire [3:0] lookup_region;
    wire [LANES-1:0] lookup_care;
    wire [7:0] lookup_tolerance;
    wire [4:0] lookup_need;
    wire [3:0] lookup_enter;
    wire [3:0] lookup_exit;

    wire [BITS-1:0] match_pixel;
    wire [BITS-1:0] match_left;
    wire [BITS-1:0] match_right;
    wire [LANES-1:0] match_left_bits;
    wire [LANES-1:0] match_right_bits;
    wire match_left_step;
    wire match_right_step;
    wire match_valid;
    wire [7:0] match_group;
    wire match_odd;
    wire match_first;
    wire match_line_start;
    wire [3:0] match_region;
    wire [3:0] match_enter;
    wire [3:0] match_exit;

    wire [7:0] track_counts;
    wire [1:0] track_locks;
    wire [1:0] track_rises;
    wire [15:0] track_fill_from;

    wire [BITS-1:0] class_pixel;
    wire [BITS-1:0] class_left;
    wire [BITS-1:0] class_right;
    wire class_valid;
    wire [7:0] class_group;
    wire class_odd;
    wire class_first;
    wire [3:0] class_region;
    wire [BITS-1:0] map_word;
    wire [1:0] previous_locks;

    wire [BITS-1:0] previous_map_word;
    wire [BITS-1:0] die_word;
    wire [22*LANES-1:0] result;
    wire result_valid;

    wire [1:0] map_ce;
    wire [1:0] map_we;
    wire [15:0] map_addr;
    wire [255:0] map_wdata;
    wire [255:0] map_rdata;
    wire [1:0] ref_ce;
    wire [1:0] ref_we;
    wire [15:0] ref_addr;
    wire [255:0] ref_wdata;
    wire [255:0] ref_rdata;

    wire active = window_active | select_valid | match_valid | class_valid | result_valid | out_valid;

    register_port u_register_port (
        .cfg_clk        (cfg_clk),
        .cfg_reset      (cfg_reset),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .clk            (clk),
        .port_reset     (port_reset),
        .core_reset     (reset),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .read_data      (read_data)
    );

    register_file #(.LANES(LANES)) u_register_file (
        .clk             (clk),
        .reset           (reset),
        .access          (access),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .read_data       (read_data),
        .active          (active),
        .swath_done      (swath_done),
        .sol_extra       (sol_extra),
        .sol_missing     (sol_missing),
        .losses          (losses),
        .position_group  (position_group),
        .position_line   (position_line),
        .run             (run),
        .start           (start),
        .abort           (abort),
        .period          (period),
        .lines           (lines),
        .table_write     (table_write),
        .table_entry     (table_entry),
        .table_field     (table_field),
        .table_read_data (table_read_data),
        .readback_read   (readback_read),
        .readback_group  (readback_group),
        .readback_odd    (readback_odd),
        .last_odd        (last_odd),
        .readback_word   (readback_word),
        .readback_locks  (readback_locks)
    );

    stall_control #(.LANES(LANES)) u_stall_control (
        .clk            (clk),
        .reset          (reset),
        .reset_ready    (reset_ready),
        .out_ready      (out_ready),
        .hold_request   (hold_request),
        .pixel_accept   (pixel_accept),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .enable_memory  (enable_memory),
        .pix_ready      (pix_ready)
    );

    pixel_window #(.LANES(LANES), .D(D)) u_pixel_window (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .pix_data       (pix_data),
        .pix_sol        (pix_sol),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .run            (run),
        .start          (start),
        .lines          (lines),
        .pixel_accept   (pixel_accept),
        .window         (window),
        .centre_valid   (centre_valid),
        .centre_group   (centre_group),
        .centre_odd     (centre_odd),
        .centre_first   (centre_first),
        .position_group (position_group),
        .position_line  (position_line),
        .swath_done     (swath_done),
        .sol_extra      (sol_extra),
        .sol_missing    (sol_missing),
        .active         (window_active)
    );

    neighbor_select #(.LANES(LANES), .D(D)) u_neighbor_select (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .period         (period),
        .window         (window),
        .centre_valid   (centre_valid),
        .centre_group   (centre_group),
        .centre_odd     (centre_odd),
        .centre_first   (centre_first),
        .pixel          (select_pixel),
        .left           (select_left),
        .right          (select_right),
        .left_valid     (select_left_valid),
        .right_valid    (select_right_valid),
        .valid          (select_valid),
        .group          (select_group),
        .odd            (select_odd),
        .first          (select_first)
    );

    region_table #(.LANES(LANES)) u_region_table (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_control (enable_control),
        .write          (table_write),
        .write_entry    (table_entry),
        .write_field    (table_field),
        .write_data     (access_data),
        .read_entry     (table_entry),
        .read_field     (table_field),
        .read_data      (table_read_data),
        .group          (centre_group),
        .region         (lookup_region),
        .care           (lookup_care),
        .tolerance      (lookup_tolerance),
        .need           (lookup_need),
        .enter          (lookup_enter),
        .exit           (lookup_exit)
    );

    match_unit #(.LANES(LANES)) u_match_unit (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .pixel_in       (select_pixel),
        .left_in        (select_left),
        .right_in       (select_right),
        .left_valid_in  (select_left_valid),
        .right_valid_in (select_right_valid),
        .valid_in       (select_valid),
        .group_in       (select_group),
        .odd_in         (select_odd),
        .first_in       (select_first),
        .region_in      (lookup_region),
        .care_in        (lookup_care),
        .tolerance_in   (lookup_tolerance),
        .need_in        (lookup_need),
        .enter_in       (lookup_enter),
        .exit_in        (lookup_exit),
        .pixel          (match_pixel),
        .left           (match_left),
        .right          (match_right),
        .left_match     (match_left_bits),
        .right_match    (match_right_bits),
        .left_step      (match_left_step),
        .right_step     (match_right_step),
        .valid          (match_valid),
        .group          (match_group),
        .odd            (match_odd),
        .first          (match_first),
        .line_start     (match_line_start),
        .region         (match_region),
        .enter          (match_enter),
        .exit           (match_exit)
    );

    period_tracker u_period_tracker (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_control (enable_control),
        .valid          (match_valid),
        .line_start     (match_line_start),
        .group          (match_group),
        .left_step      (match_left_step),
        .right_step     (match_right_step),
        .enter          (match_enter),
        .exit           (match_exit),
        .counts         (track_counts),
        .locks          (track_locks),
        .rises          (track_rises),
        .fill_from      (track_fill_from),
        .losses         (losses)
    );

    boundary_classifier #(.LANES(LANES)) u_boundary_classifier (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .pixel_in       (match_pixel),
        .left_in        (match_left),
        .right_in       (match_right),
        .left_match_in  (match_left_bits),
        .right_match_in (match_right_bits),
        .valid_in       (match_valid),
        .group_in       (match_group),
        .odd_in         (match_odd),
        .first_in       (match_first),
        .region_in      (match_region),
        .counts         (track_counts),
        .locks          (track_locks),
        .rises          (track_rises),
        .fill_from      (track_fill_from),
        .pixel          (class_pixel),
        .left           (class_left),
        .right          (class_right),
        .valid          (class_valid),
        .group          (class_group),
        .odd            (class_odd),
        .first          (class_first),
        .region         (class_region),
        .map_word       (map_word),
        .previous_locks (previous_locks),
        .readback_group (readback_group),
        .readback_odd   (readback_odd),
        .readback_locks (readback_locks)
    );

    map_buffer #(.LANES(LANES)) u_map_buffer (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_memory  (enable_memory),
        .valid          (class_valid),
        .group          (class_group),
        .odd            (class_odd),
        .first          (class_first),
        .write_word     (map_word),
        .read_word      (previous_map_word),
        .readback_read  (readback_read),
        .readback_group (readback_group),
        .readback_odd   (readback_odd),
        .readback_word  (readback_word),
        .last_odd       (last_odd),
        .sram_ce        (map_ce),
        .sram_we        (map_we),
        .sram_addr      (map_addr),
        .sram_wdata     (map_wdata),
        .sram_rdata     (map_rdata)
    );

    reference_buffer #(.LANES(LANES)) u_reference_buffer (
        .clk             (clk),
        .reset           (reset),
        .reset_ready     (reset_ready),
        .abort           (abort),
        .scan_en         (scan_en),
        .enable_memory   (enable_memory),
        .ref_data        (ref_data),
        .ref_valid       (ref_valid),
        .ref_ready       (ref_ready),
        .start           (start),
        .lines           (lines),
        .valid           (class_valid),
        .group           (class_group),
        .odd             (class_odd),
        .next_valid      (match_valid),
        .next_line_start (match_line_start),
        .next_odd        (match_odd),
        .hold_request    (hold_request),
        .die_word        (die_word),
        .sram_ce         (ref_ce),
        .sram_we         (ref_we),
        .sram_addr       (ref_addr),
        .sram_wdata      (ref_wdata),
        .sram_rdata      (ref_rdata)
    );

    reference_select #(.LANES(LANES)) u_reference_select (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .pixel_in       (class_pixel),
        .left_in        (class_left),
        .right_in       (class_right),
        .valid_in       (class_valid),
        .first_in       (class_first),
        .region_in      (class_region),
        .previous_locks (previous_locks),
        .map_word       (previous_map_word),
        .die_word       (die_word),
        .result         (result),
        .result_valid   (result_valid)
    );

    output_stage #(.LANES(LANES)) u_output_stage (
        .clk            (clk),
        .reset          (reset),
        .abort          (abort),
        .scan_en        (scan_en),
        .enable_pair    (enable_pair),
        .enable_control (enable_control),
        .result         (result),
        .result_valid   (result_valid),
        .out_data       (out_data),
        .out_valid      (out_valid)
    );

    // boundary maps and reference buffers
    sram_256x128 u_map0 (
        .clk   (clk),
        .ce    (map_ce[0]),
        .we    (map_we[0]),
        .addr  (map_addr[7:0]),
        .wdata (map_wdata[127:0]),
        .rdata (map_rdata[127:0])
    );

    sram_256x128 u_map1 (
        .clk   (clk),
        .ce    (map_ce[1]),
        .we    (map_we[1]),
        .addr  (map_addr[15:8]),
        .wdata (map_wdata[255:128]),
        .rdata (map_rdata[255:128])
    );

    sram_256x128 u_ref0 (
        .clk   (clk),
        .ce    (ref_ce[0]),
        .we    (ref_we[0]),
        .addr  (ref_addr[7:0]),
        .wdata (ref_wdata[127:0]),
        .rdata (ref_rdata[127:0])
    );

    sram_256x128 u_ref1 (
        .clk   (clk),
        .ce    (ref_ce[1]),
        .we    (ref_we[1]),
        .addr  (ref_addr[15:8]),
        .wdata (ref_wdata[255:128]),
        .rdata (ref_rdata[255:128])
    );

endmodule
