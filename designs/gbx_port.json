{
  "top": "gbx_port",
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
    "rtl/gbx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbx_port_tb",
    "files": [
      "model/gbx_model_pkg.sv",
      "tb/gbx_port_bench_pkg.sv",
      "tb/gbx_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=traffic",
      "+test=odd_words",
      "+test=crc",
      "+test=lock_loss",
      "+test=calendar",
      "+test=back_pressure",
      "+test=enable",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=clock_stop",
      "+test=long_repeat",
      "+test=multiframe_search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbx_port/config.mk",
    "sdc": [
      "constraints/gbx_port.func.sdc"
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
