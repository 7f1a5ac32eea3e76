{
  "top": "mlse_top",
  "files": [
    "build/base/rtl/mlse_pkg.sv",
    "build/base/rtl/mlse_clock_gate.sv",
    "build/base/rtl/mlse_sync.sv",
    "build/base/rtl/mlse_tile.sv",
    "build/base/rtl/mlse_tile_branch.sv",
    "build/base/rtl/mlse_tile_carry.sv",
    "build/base/rtl/mlse_tile_field.sv",
    "build/base/rtl/mlse_tile_head.sv",
    "build/base/rtl/mlse_tile_model.sv",
    "build/base/rtl/mlse_tile_select.sv",
    "build/base/rtl/mlse_tile_sorter.sv",
    "build/base/rtl/mlse_top.sv",
    "build/base/rtl/mlse_top_ahb.sv",
    "build/base/rtl/mlse_top_chunk_queue.sv",
    "build/base/rtl/mlse_top_control.sv",
    "build/base/rtl/mlse_top_feeder.sv",
    "build/base/rtl/mlse_top_loader.sv",
    "build/base/rtl/mlse_top_reorder.sv",
    "build/base/rtl/mlse_top_reorder_bank.sv",
    "build/base/rtl/mlse_top_sample_buffer.sv",
    "build/base/rtl/mlse_top_splitter.sv",
    "build/base/rtl/mlse_top_table_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_tb_if.sv",
      "tb/mlse_ahb_master_pkg.sv",
      "tb/mlse_stream_source_pkg.sv",
      "tb/mlse_stream_scoreboard_pkg.sv",
      "tb/mlse_top_test_pkg.sv",
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half +seed=2",
      "+test=idle +seed=3",
      "+test=gaps +seed=4",
      "+test=setchange +seed=5",
      "+test=resets +seed=6",
      "+test=ahb +seed=7",
      "+test=framing +seed=8",
      "+test=gaps +seed=9",
      "+test=resets +seed=10",
      "+test=setchange +seed=11",
      "+test=unmapped +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decided_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
