{
  "top": "boundary_handler",
  "files": [
    "rtl/synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/register_port.v",
    "rtl/register_file.v",
    "rtl/stall_control.v",
    "rtl/pixel_window.v",
    "rtl/region_table.v",
    "rtl/neighbor_select.v",
    "rtl/match_unit.v",
    "rtl/period_tracker.v",
    "rtl/boundary_classifier.v",
    "rtl/map_buffer.v",
    "rtl/reference_buffer.v",
    "rtl/reference_select.v",
    "rtl/output_stage.v",
    "rtl/boundary_handler.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "boundary_handler_tb",
    "files": ["model/boundary_handler_model.v", "tb/boundary_handler_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +period=64",
      "+test=edges +seed=3",
      "+test=registers +seed=4",
      "+test=abort +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=port_resets +seed=7",
      "+test=port_resets +seed=8 +cfg_ns=4.7 +cfg_phase_ns=1.3",
      "+test=reset_alone +first=port +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_alone +first=core +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/boundary_handler_model.v",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
