{
  "top": "gbx_top",
  "files": [
    "rtl/gbx_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/gbx_port_input.sv",
    "rtl/gbx_oh_step.sv",
    "rtl/gbx_oh_locator.sv",
    "rtl/gbx_oh_crc.sv",
    "rtl/gbx_oh_extract.sv",
    "rtl/gbx_eb_word.sv",
    "rtl/gbx_elastic_buffer.sv",
    "rtl/gbx_port_counters.sv",
    "rtl/gbx_status_responder.sv",
    "rtl/gbx_port.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x34.sv",
    "rtl/gbx_bank_schedule.sv",
    "rtl/gbx_aligner.sv",
    "rtl/gbx_write_window.sv",
    "rtl/gbx_block_store.sv",
    "rtl/gbx_reader.sv",
    "rtl/gbx_oh_rebuild.sv",
    "rtl/gbx_core.sv",
    "rtl/gbx_regfile.sv",
    "rtl/gbx_apb_bridge.sv",
    "rtl/gbx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbx_tb",
    "files": [
      "model/gbx_model_pkg.sv",
      "tb/gbx_bench_pkg.sv",
      "tb/gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=skew_fast",
      "+test=skew_slow",
      "+test=skew_split",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=calendar",
      "+test=errors",
      "+test=lock_loss",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbx_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "gbx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbx_top/config.mk",
    "sdc": [
      "constraints/gbx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
