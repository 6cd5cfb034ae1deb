{
  "top": "srs_top",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/common/srs_clock_gate.sv",
    "rtl/common/srs_reset_sync.sv",
    "rtl/common/srs_sync.sv",
    "rtl/tile/srs_averager.sv",
    "rtl/tile/srs_engine.sv",
    "rtl/tile/srs_patch_store.sv",
    "rtl/tile/srs_residual_buffer.sv",
    "rtl/tile/srs_sorter.sv",
    "rtl/tile/srs_test_block.sv",
    "rtl/tile/srs_tile.sv",
    "rtl/tile/srs_tile_control.sv",
    "rtl/tile/srs_tile_input.sv",
    "rtl/tile/srs_window.sv",
    "rtl/top/srs_aligner.sv",
    "rtl/top/srs_apb_regs.sv",
    "rtl/top/srs_bank.sv",
    "rtl/top/srs_bist.sv",
    "rtl/top/srs_collector.sv",
    "rtl/top/srs_config_sync.sv",
    "rtl/top/srs_handshake_receive.sv",
    "rtl/top/srs_handshake_send.sv",
    "rtl/top/srs_ingest.sv",
    "rtl/top/srs_sequencer.sv",
    "rtl/top/srs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_tb",
    "files": [
      "tb/srs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=stalls +seed=1",
      "+test=edges",
      "+test=swaths",
      "+test=resets",
      "+test=framing",
      "+test=bist",
      "+test=reset_snapshot",
      "+test=bist_after_reset",
      "+test=bist_after_presetn"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x64",
    "srs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srs_top.cfg.tcl",
    "sdc": [
      "constraints/srs_top.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_vs_specified",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
