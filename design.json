{
  "top": "painter_psa",
  "files": [
    "rtl/psa_sync.sv",
    "rtl/psa_clock_gate.sv",
    "rtl/psa_sram_score.sv",
    "rtl/psa_sram_ring.sv",
    "rtl/psa_reg_if.sv",
    "rtl/psa_revision.sv",
    "rtl/psa_event_counter.sv",
    "rtl/psa_events.sv",
    "rtl/psa_regs.sv",
    "rtl/psa_ingress.sv",
    "rtl/psa_frame_sync.sv",
    "rtl/psa_quadrant.sv",
    "rtl/psa_candidate.sv",
    "rtl/psa_accum_array.sv",
    "rtl/psa_score_window.sv",
    "rtl/psa_ring.sv",
    "rtl/psa_formatter.sv",
    "rtl/painter_psa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "painter_psa_tb",
    "files": ["tb/painter_psa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {"CASE_DIR": "\"tests/cases\""},
    "plusargs": [
      "+test=acquire",
      "+test=noise",
      "+test=relock",
      "+test=neg128",
      "+test=rotswitch",
      "+test=regs15",
      "+test=resets",
      "+test=workload",
      "+test=evflags",
      "+test=evclear",
      "+test=evsaturate",
      "+test=evresets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psa_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
