{
  "top": "lintel_agg",
  "files": [
    "build/lintel_agg_eco1/src/rtl/lintel_pkg.sv",
    "build/lintel_agg_eco1/src/rtl/sync_2ff.sv",
    "build/lintel_agg_eco1/src/rtl/clock_gate.sv",
    "build/lintel_agg_eco1/src/rtl/ram_64x64_2clk.sv",
    "build/lintel_agg_eco1/src/rtl/ram_128x64_1r1w.sv",
    "build/lintel_agg_eco1/src/rtl/prefetch_buffer.sv",
    "build/lintel_agg_eco1/src/rtl/stream_fifo.sv",
    "build/lintel_agg_eco1/src/rtl/write_stream_fifo.sv",
    "build/lintel_agg_eco1/src/rtl/nz_queue.sv",
    "build/lintel_agg_eco1/src/rtl/vector_buffer.sv",
    "build/lintel_agg_eco1/src/rtl/front_end_beat_buffer.sv",
    "build/lintel_agg_eco1/src/rtl/front_end_adjacency.sv",
    "build/lintel_agg_eco1/src/rtl/front_end_column.sv",
    "build/lintel_agg_eco1/src/rtl/front_end.sv",
    "build/lintel_agg_eco1/src/rtl/engine_round_robin.sv",
    "build/lintel_agg_eco1/src/rtl/engine_bank_arbiter.sv",
    "build/lintel_agg_eco1/src/rtl/engine_return_xbar.sv",
    "build/lintel_agg_eco1/src/rtl/engine_lane.sv",
    "build/lintel_agg_eco1/src/rtl/engine_dispatch.sv",
    "build/lintel_agg_eco1/src/rtl/engine_row_end.sv",
    "build/lintel_agg_eco1/src/rtl/layer_engine.sv",
    "build/lintel_agg_eco1/src/rtl/layer_combine.sv",
    "build/lintel_agg_eco1/src/rtl/output_packer.sv",
    "build/lintel_agg_eco1/src/rtl/reset_sequencer.sv",
    "build/lintel_agg_eco1/src/rtl/pass_control.sv",
    "build/lintel_agg_eco1/src/rtl/slice_control.sv",
    "build/lintel_agg_eco1/src/rtl/lintel_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lintel_agg_tb",
    "files": [
      "build/lintel_agg_eco1/src/tb/lintel_tb_pkg.sv",
      "build/lintel_agg_eco1/src/tb/stream_source.sv",
      "build/lintel_agg_eco1/src/tb/write_sink.sv",
      "build/lintel_agg_eco1/src/tb/stream_protocol_check.sv",
      "build/lintel_agg_eco1/src/tb/scoreboard.sv",
      "build/lintel_agg_eco1/src/tb/lintel_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_tile"
    ],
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
  "model": "build/lintel_agg_eco1/src/model/lintel_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_engine_nnz_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
