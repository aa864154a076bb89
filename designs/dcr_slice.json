{
  "top": "dcr_slice",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/dcr_broadcast_lane.sv",
    "rtl/dcr_clear_table.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_code_decoder.sv",
    "rtl/dcr_desc_port.sv",
    "rtl/dcr_fetch_port.sv",
    "rtl/dcr_line_array.sv",
    "rtl/dcr_miss_control.sv",
    "rtl/dcr_output_stage.sv",
    "rtl/dcr_regfile_64x64.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_rob.sv",
    "rtl/dcr_slice.sv",
    "rtl/dcr_sram_256x64.sv",
    "rtl/dcr_sram_32x46.sv",
    "rtl/dcr_sram_64x28.sv",
    "rtl/dcr_surface_lookup.sv",
    "rtl/dcr_tag_stage.sv",
    "rtl/dcr_tap_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcr_tb",
    "files": [
      "rtl/dcr_axi_engine.sv",
      "rtl/dcr_broadcast_source.sv",
      "rtl/dcr_event_counters.sv",
      "rtl/dcr_fill_arbiter.sv",
      "rtl/dcr_register_file.sv",
      "rtl/dcr_top.sv",
      "tb/dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fetch_inside",
      "+test=fetch_beyond",
      "+test=misses +seed=1",
      "+test=misses_edges +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=tables",
      "+test=stalls",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=cache"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
