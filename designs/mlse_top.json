{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_tile_branch.sv",
    "rtl/mlse_tile_carry.sv",
    "rtl/mlse_tile_field.sv",
    "rtl/mlse_tile_head.sv",
    "rtl/mlse_tile_model.sv",
    "rtl/mlse_tile_select.sv",
    "rtl/mlse_tile_sorter.sv",
    "rtl/mlse_top.sv",
    "rtl/mlse_top_ahb.sv",
    "rtl/mlse_top_chunk_queue.sv",
    "rtl/mlse_top_control.sv",
    "rtl/mlse_top_feeder.sv",
    "rtl/mlse_top_loader.sv",
    "rtl/mlse_top_reorder.sv",
    "rtl/mlse_top_reorder_bank.sv",
    "rtl/mlse_top_sample_buffer.sv",
    "rtl/mlse_top_splitter.sv",
    "rtl/mlse_top_table_ram.sv"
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
      "+test=unmapped +seed=12",
      "+test=frameclear +seed=13",
      "+test=ringphase +seed=15",
      "+test=bankmeet +seed=19"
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
