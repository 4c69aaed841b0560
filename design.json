{
  "top": "lintel_agg",
  "files": [
    "rtl/lintel_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_64x64_2clk.sv",
    "rtl/ram_128x64_1r1w.sv",
    "rtl/prefetch_buffer.sv",
    "rtl/stream_fifo.sv",
    "rtl/write_stream_fifo.sv",
    "rtl/nz_queue.sv",
    "rtl/vector_buffer.sv",
    "rtl/front_end_beat_buffer.sv",
    "rtl/front_end_adjacency.sv",
    "rtl/front_end_column.sv",
    "rtl/front_end.sv",
    "rtl/engine_round_robin.sv",
    "rtl/engine_bank_arbiter.sv",
    "rtl/engine_return_xbar.sv",
    "rtl/engine_lane.sv",
    "rtl/engine_dispatch.sv",
    "rtl/engine_row_end.sv",
    "rtl/layer_engine.sv",
    "rtl/layer_combine.sv",
    "rtl/output_packer.sv",
    "rtl/reset_sequencer.sv",
    "rtl/pass_control.sv",
    "rtl/slice_control.sv",
    "rtl/lintel_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "noc_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "noc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lintel_agg_tb",
    "files": [
      "tb/lintel_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/write_sink.sv",
      "tb/stream_protocol_check.sv",
      "tb/scoreboard.sv",
      "tb/lintel_agg_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/model_tile"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_noc +seed=1",
      "+test=errors +seed=1",
      "+test=done_hold +seed=1",
      "+test=columns +seed=1",
      "+test=small +seed=1",
      "+test=hub_rows +seed=1",
      "+test=model +seed=1",
      "+test=reset_stall +seed=1",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lintel_model.py",
  "macros": [
    {"name": "fakeregfile_128x64", "model": ["models/fakeregfile_128x64.sv"]},
    {"name": "fakeregfile_64x64", "model": ["models/fakeregfile_64x64.sv"]}
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_engine_nnz_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
