{
  "top": "anianiau_cfo",
  "files": [
    "rtl/cfo_pkg.sv",
    "rtl/cfo_reset_sync.sv",
    "rtl/cfo_clock_gate.sv",
    "rtl/cfo_sram.sv",
    "rtl/cfo_ingress.sv",
    "rtl/cfo_sequencer.sv",
    "rtl/cfo_coeff.sv",
    "rtl/cfo_lane.sv",
    "rtl/cfo_accum.sv",
    "rtl/cfo_cordic.sv",
    "rtl/cfo_estimates.sv",
    "rtl/cfo_table.sv",
    "rtl/cfo_axil.sv",
    "rtl/cfo_datapath.sv",
    "rtl/anianiau_cfo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.893, "target_ns": 0.893},
    {"port": "clk_cfg", "period_ns": 1.786, "target_ns": 1.786}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "anianiau_cfo_tb",
    "files": ["tb/anianiau_cfo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ppdu_errors", "+test=aborts", "+test=commits",
                 "+test=refusals", "+test=axil", "+test=core_reset", "+test=cfg_reset",
                 "+test=reset_sweep"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfo_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/anianiau_cfo.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
