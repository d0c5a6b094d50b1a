{
  "top": "cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_tables_pkg.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_sram_128x64.sv",
    "rtl/cfr_sram_64x256.sv",
    "rtl/cfr_registers.sv",
    "rtl/cfr_input.sv",
    "rtl/cfr_sequencer.sv",
    "rtl/cfr_buffers.sv",
    "rtl/cfr_interpolator.sv",
    "rtl/cfr_nco.sv",
    "rtl/cfr_mixer.sv",
    "rtl/cfr_clipper.sv",
    "rtl/cfr_separator.sv",
    "rtl/cfr_subtractor.sv",
    "rtl/cfr_output.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb_pkg.sv",
      "tb/cfr_tb_apb_master.sv",
      "tb/cfr_tb_stream_source.sv",
      "tb/cfr_tb_stream_sink.sv",
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=commit",
      "+test=peak",
      "+test=stalls",
      "+test=gaps",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_both",
      "+test=registers",
      "+test=stop_window0",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
