kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 6.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 256

[[goal]]
figure = "bench_stall_groups"
max = 3

# outline at RTL freeze: 3:2, 48% starting utilization of the frozen netlist and the four SRAMs
[[goal]]
figure = "die_area_um2"
max = 24000
