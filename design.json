{
  "top": "vsd",
  "files": [
    "rtl/vsd_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/fanout_unit.sv",
    "rtl/frame_control.sv",
    "rtl/group_scanner.sv",
    "rtl/mem_bridge.sv",
    "rtl/prune_merge.sv",
    "rtl/reset_sync.sv",
    "rtl/score_input.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/state_lane.sv",
    "rtl/vsd.sv",
    "rtl/word_end_recorder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "aclk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsd_tb",
    "files": [
      "tb/vsd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=basic",
      "+test=prune",
      "+test=rmw",
      "+test=cost",
      "+test=control",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=backptr",
      "+test=frame_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vsd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_core_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GRLIB IP library, AMBA AHB controller (ahbctrl), function tz and the round-robin arbitration"
    ]
  }
}