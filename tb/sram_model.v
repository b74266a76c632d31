module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

reg [127:0] mem [0:255];

// The macro does not hold its output, so a cycle without ce_in leaves it
// unknown. Verilator has no X, so it gets a random word that a design
// relying on the old value will not match.
always @(posedge clk) begin
    if (ce_in) begin
        if (we_in)
            mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
    end else begin
`ifdef VERILATOR
        rd_out <= {$urandom, $urandom, $urandom, $urandom};
`else
        rd_out <= {128{1'bx}};
`endif
    end
end

endmodule
