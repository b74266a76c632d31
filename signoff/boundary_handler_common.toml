design = "design.json"
patience = 3

[files]
synth = "build/boundary_handler/synth/1_2_yosys.v"
odb = "build/boundary_handler/final.odb"
gds = "build/boundary_handler/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_model.v"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port is 32 bits wide, and no register has a field above bit 23"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time; each reaches only synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "four-phase request from the configuration side"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge"]
reason = "four-phase acknowledge from the core side"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write_pin", "u_register_port.address_pin", "u_register_port.data_pin"]
reason = "held by the requester from before the request until the acknowledge, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "held by the core while the acknowledge is high, and taken on the rising edge of the synchronized acknowledge"

[[extra_bench]]
top = "table_fields_tb"
files = ["model/boundary_handler_model.v", "tests/table_fields_tb.sv"]
plusargs = ["+seed=1"]
