# M2 carries the row rails and most pin access, and M3 the first vertical escapes. With
# 0.45 and 0.30 held back there, run route-2 left 13,678 detailed-route markers after the
# first pass, most of them end-of-line and short markers on M2 and M3, while M5 was filled
# to 9%. Holding back more of M2 to M6 leaves the detailed router room to repair, and M5 and
# M6 take the longer routes. The M7 bands are obstructions already, so M7 keeps 0.10.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4-M6 0.35
set_global_routing_layer_adjustment M7 0.10
