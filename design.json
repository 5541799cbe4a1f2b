{
  "top": "csid",
  "files": [
    "rtl/csid_pkg.sv",
    "rtl/csid_sync.sv",
    "rtl/csid_clock_gate.sv",
    "rtl/csid_sram_256x64.sv",
    "rtl/csid_reset_ctrl.sv",
    "rtl/csid_async_fifo.sv",
    "rtl/csid_ring.sv",
    "rtl/csid_skid.sv",
    "rtl/csid_report_in.sv",
    "rtl/csid_model_loader.sv",
    "rtl/csid_config.sv",
    "rtl/csid_csr.sv",
    "rtl/csid_core_ctrl.sv",
    "rtl/csid_formatter.sv",
    "rtl/csid_pe.sv",
    "rtl/csid_operand_copy.sv",
    "rtl/csid_array.sv",
    "rtl/csid_requant_lane.sv",
    "rtl/csid_requant.sv",
    "rtl/csid_softmax_lane.sv",
    "rtl/csid_softmax.sv",
    "rtl/csid_sequencer.sv",
    "rtl/csid_operand_router.sv",
    "rtl/csid_layer_writer.sv",
    "rtl/csid_engine.sv",
    "rtl/csid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "csid_tb",
    "files": [
      "tb/csid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=order",
      "+test=mixed +seed=4",
      "+test=saturate",
      "+test=pair0 +seed=6",
      "+test=nomodel",
      "+test=ring +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csid_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/csid_func.sdc"
    ]
  },
  "goal": {
    "figure": "report_cycles_x_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
