{
  "top": "extractor",
  "files": [
    "build/eco/src/rtl/extractor_pkg.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/estimate_buffer.sv",
    "build/eco/src/rtl/extractor.sv",
    "build/eco/src/rtl/jacobi_pass.sv",
    "build/eco/src/rtl/line_scheduler.sv",
    "build/eco/src/rtl/output_stream.sv",
    "build/eco/src/rtl/pixel_input.sv",
    "build/eco/src/rtl/pixel_line_buffer.sv",
    "build/eco/src/rtl/record_buffer.sv",
    "build/eco/src/rtl/record_input.sv",
    "build/eco/src/rtl/register_bridge.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/sampler.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x256.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/weight_table.sv"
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
      "build/eco/src/tb/macro_access_pkg.sv",
      "build/eco/src/tb/extractor_schedule_checker.sv",
      "build/eco/src/tb/extractor_port_checker.sv",
      "build/eco/src/tb/extractor_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/extractor_model.py",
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
