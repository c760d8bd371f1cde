{
  "top": "prc",
  "files": [
    "rtl/prc_sync2.sv",
    "rtl/prc_clock_gate.sv",
    "rtl/prc_sram_256x128.sv",
    "rtl/prc_sram_256x64.sv",
    "rtl/prc_reset_sync.sv",
    "rtl/prc_trig_table.sv",
    "rtl/prc_norm_table.sv",
    "rtl/prc_alloc_table.sv",
    "rtl/prc_beam_search.sv",
    "rtl/prc_channel_store.sv",
    "rtl/prc_coef_store.sv",
    "rtl/prc_combiner.sv",
    "rtl/prc_control.sv",
    "rtl/prc_csi_intake.sv",
    "rtl/prc_lane.sv",
    "rtl/prc_layer_buffer.sv",
    "rtl/prc_output_stage.sv",
    "rtl/prc_precoder.sv",
    "rtl/prc_report_decoder.sv",
    "rtl/prc_sequencer.sv",
    "rtl/prc_weight_loader.sv",
    "rtl/prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prc_tb",
    "files": [
      "tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=alloc_order",
      "+case=backpressure",
      "+case=beams",
      "+case=compute_reset",
      "+case=config",
      "+case=csi",
      "+case=idle",
      "+case=layer_sync",
      "+case=masks",
      "+case=partial",
      "+case=ring_reset",
      "+case=sustained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_re",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}