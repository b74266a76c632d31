`timescale 1ns/1ps

module power_window_tb;

boundary_handler_tb bench ();

string dump_file;
real   from_ns;
real   to_ns;

// The dump run stops at the end of its window, so that the file holds that window and
// nothing after it. The bench verdict comes from a separate run of the same binary.
initial begin
    if ($value$plusargs("dump_file=%s", dump_file) &&
        $value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_to_ns=%f", to_ns)) begin
        $dumpfile(dump_file);
        #(from_ns);
        $dumpvars(0, bench.dut);
        #(to_ns - from_ns);
        $display("power_window: dumped %0.1f to %0.1f ns", from_ns, to_ns);
        $finish;
    end
end

endmodule
