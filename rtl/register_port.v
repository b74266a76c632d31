module register_port (
    input             cfg_clk,
    input             cfg_reset,
    input             cfg_req,
    input             cfg_write,
    input      [11:0] cfg_addr,
    input      [31:0] cfg_wdata,
    output            cfg_ack,
    output     [31:0] cfg_rdata,
    input             clk,
    input             port_reset,
    input             core_reset,
    output            access,
    output reg        access_write,
    output reg [11:0] access_address,
    output reg [31:0] access_data,
    input      [31:0] read_data
);

    // configuration side port registers
    reg request_pin;
    reg write_pin;
    reg [11:0] address_pin;
    reg [31:0] data_pin;

    always @(posedge cfg_clk) begin
        request_pin <= cfg_req;
        write_pin <= cfg_write;
        address_pin <= cfg_addr;
        data_pin <= cfg_wdata;
    end

    // a new request goes out only once the acknowledge of the last one has been seen low
    wire [1:0] acknowledge_sync;
    wire acknowledge_seen = acknowledge_sync[1];
    reg request;
    reg ack_q;
    reg [31:0] rdata_q;
    reg acknowledge;
    reg [31:0] read_hold;
    reg acknowledge_cleared;

    synchronizer #(.STAGES(2)) u_acknowledge_sync (
        .clk (cfg_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // An acknowledge left over from a transfer that the reset cut short can still be in the
    // synchronizer, so after a reset the port waits until it has seen the acknowledge low.
    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            request <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= 32'd0;
            acknowledge_cleared <= 1'b0;
        end else begin
            if (~acknowledge_seen)
                acknowledge_cleared <= 1'b1;
            request <= request_pin & acknowledge_cleared & (request | ~acknowledge_seen);
            ack_q <= acknowledge_seen & acknowledge_cleared;
            if (acknowledge_seen & ~ack_q)
                rdata_q <= read_hold;
        end
    end

    assign cfg_ack = ack_q;
    assign cfg_rdata = rdata_q;

    // core side, reset only from the configuration reset
    wire [1:0] request_sync;
    wire request_seen = request_sync[1];

    synchronizer #(.STAGES(2)) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    localparam IDLE = 2'd0;
    localparam CAPTURED = 2'd1;
    localparam READING = 2'd2;

    reg [1:0] state;
    reg [1:0] wait_count;
    reg request_cleared;

    // a read returns its data two cycles after the access
    // a core reset in between repeats the read, and a write is never repeated
    assign access = (state == CAPTURED) & request_seen & ~core_reset;

    always @(posedge clk) begin
        if (port_reset) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            wait_count <= 2'd0;
            request_cleared <= 1'b0;
        end else begin
            // a request raised before the reset can outlast it in the synchronizer
            if (~request_seen)
                request_cleared <= 1'b1;
            case (state)
                IDLE: begin
                    if (~request_seen)
                        acknowledge <= 1'b0;
                    else if (~acknowledge & request_cleared)
                        state <= CAPTURED;
                end
                CAPTURED: begin
                    if (~request_seen) begin
                        state <= IDLE;
                    end else if (~core_reset) begin
                        if (access_write) begin
                            state <= IDLE;
                            acknowledge <= 1'b1;
                        end else begin
                            state <= READING;
                            wait_count <= 2'd1;
                        end
                    end
                end
                default: begin
                    if (core_reset) begin
                        state <= CAPTURED;
                    end else if (wait_count == 2'd0) begin
                        state <= IDLE;
                        acknowledge <= 1'b1;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
            endcase
        end
    end

    // held requester data, taken once the synchronized request is seen
    always @(posedge clk) begin
        if ((state == IDLE) & request_seen & ~acknowledge & request_cleared) begin
            access_write <= write_pin;
            access_address <= address_pin;
            access_data <= data_pin;
        end
    end

    always @(posedge clk) begin
        if (port_reset)
            read_hold <= 32'd0;
        else if (access & access_write)
            read_hold <= 32'd0;
        else if ((state == READING) & (wait_count == 2'd0) & ~core_reset)
            read_hold <= read_data;
    end

endmodule
