{
  "top": "saltarello_dnr",
  "files": [
    "rtl/dnr_pkg.sv",
    "rtl/dnr_clock_gate.sv",
    "rtl/dnr_sram_256x128.sv",
    "rtl/dnr_sram_256x64.sv",
    "rtl/dnr_regfile_128x64.sv",
    "rtl/dnr_in_port.sv",
    "rtl/dnr_config.sv",
    "rtl/dnr_vectors.sv",
    "rtl/dnr_window.sv",
    "rtl/dnr_sequencer.sv",
    "rtl/dnr_fetch.sv",
    "rtl/dnr_dct8_forward.sv",
    "rtl/dnr_dct8_inverse.sv",
    "rtl/dnr_dct_row.sv",
    "rtl/dnr_transpose.sv",
    "rtl/dnr_dct_col.sv",
    "rtl/dnr_idct.sv",
    "rtl/dnr_cube.sv",
    "rtl/dnr_temporal.sv",
    "rtl/dnr_blend.sv",
    "rtl/dnr_drain.sv",
    "rtl/saltarello_dnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saltarello_dnr_tb",
    "files": [
      "tb/saltarello_dnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +case=config_switch",
      "+test=edges",
      "+test=reset_mid",
      "+test=reset_idle",
      "+test=config_switch",
      "+test=textured",
      "+test=malformed",
      "+test=chroma",
      "+test=clear_error"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dnr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
