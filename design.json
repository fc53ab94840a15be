{
  "top": "kerikeri_llr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/fifo_ram.sv",
    "rtl/ingress.sv",
    "rtl/segment_parser.sv",
    "rtl/decode_lane.sv",
    "rtl/write_crossbar.sv",
    "rtl/buffer_control.sv",
    "rtl/bank_ram.sv",
    "rtl/table_ram.sv",
    "rtl/llr_mapper.sv",
    "rtl/ahb_regs.sv",
    "rtl/kerikeri_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ch0_rclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ch1_rclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ch0_rst_n", "active": "low", "sync": false},
    {"port": "ch1_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kerikeri_llr_tb",
    "files": ["tb/kerikeri_llr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=long_segments",
      "+test=basic",
      "+test=errors",
      "+test=gaps",
      "+test=readport",
      "+test=backpressure",
      "+test=early_release",
      "+test=reset_ch0",
      "+test=reset_ch1",
      "+test=reset_core",
      "+test=reset_ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kerikeri_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_channel_words_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
