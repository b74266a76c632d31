module stall_control #(
    parameter LANES = 16
) (
    input                    clk,
    input                    reset,
    input                    reset_ready,
    input                    out_ready,
    input                    hold_request,
    input                    pixel_accept,
    output [(LANES+1)/2-1:0] enable_pair,
    output                   enable_control,
    output                   enable_memory,
    output                   pix_ready
);

    localparam PAIRS = (LANES + 1) / 2;
    localparam COPIES = PAIRS + 2;

    reg ready_q;
    reg pix_ready_q;

    always @(posedge clk) begin
        ready_q <= out_ready;
    end

    wire advance = ready_q & ~hold_request;

    // one enable_q per lane pair, then control and memories
    // Keep on the register process stops synthesis from merging the copies. It is not put on
    // the net, which would keep an inverter driving it while the loads read the inverted output.
    wire [COPIES-1:0] copies;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_enable
            reg enable_q;

            (* keep *)
            always @(posedge clk) begin
                enable_q <= ~reset & advance;
            end

            assign copies[copy] = enable_q;
        end
    endgenerate

    assign enable_pair = copies[PAIRS-1:0];
    assign enable_control = copies[PAIRS];
    assign enable_memory = copies[PAIRS+1];

    // pix_ready is the enable_q copy of the input port, and a transfer therefore always meets an enabled window
    always @(posedge clk) begin
        if (reset_ready)
            pix_ready_q <= 1'b0;
        else
            pix_ready_q <= advance & pixel_accept;
    end

    assign pix_ready = pix_ready_q;

endmodule
