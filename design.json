{
  "top": "carillon",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/hold_ctrl.sv",
    "rtl/layer_buffer.sv",
    "rtl/layer_reader.sv",
    "rtl/sine_table.sv",
    "rtl/probe.sv",
    "rtl/precoder.sv",
    "rtl/delay_line.sv",
    "rtl/farrow.sv",
    "rtl/capture.sv",
    "rtl/lag_unit.sv",
    "rtl/correlator.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/regs.sv",
    "rtl/cal_seq.sv",
    "rtl/carillon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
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
    "top": "carillon_tb",
    "files": [
      "tb/carillon_tb_pkg.sv",
      "tb/carillon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=hold",
      "+test=ahb",
      "+test=limits",
      "+test=delay",
      "+test=saturation",
      "+test=lag_search",
      "+test=clip_sources",
      "+test=clip_edges",
      "+test=clip_limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carillon_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/carillon_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
