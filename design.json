{
  "top": "extractor",
  "files": [
    "rtl/extractor_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/estimate_buffer.sv",
    "rtl/extractor.sv",
    "rtl/jacobi_pass.sv",
    "rtl/line_scheduler.sv",
    "rtl/output_stream.sv",
    "rtl/pixel_input.sv",
    "rtl/pixel_line_buffer.sv",
    "rtl/record_buffer.sv",
    "rtl/record_input.sv",
    "rtl/register_bridge.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sampler.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/synchronizer.sv",
    "rtl/weight_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "extractor_tb",
    "files": [
      "tb/macro_access_pkg.sv",
      "tb/extractor_schedule_checker.sv",
      "tb/extractor_port_checker.sv",
      "tb/extractor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=heights",
      "+test=gaps",
      "+test=bubbles +seed=1",
      "+test=bubbles +case=workload +seed=2",
      "+test=bubbles +case=markers +seed=6",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=both_resets +seed=5 +verilator+rand+reset+2",
      "+test=markers",
      "+test=registers",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/extractor_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
