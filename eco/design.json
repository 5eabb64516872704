{
  "top": "vsd",
  "files": [
    "build/eco/src/rtl/vsd_pkg.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/fanout_unit.sv",
    "build/eco/src/rtl/frame_control.sv",
    "build/eco/src/rtl/group_scanner.sv",
    "build/eco/src/rtl/mem_bridge.sv",
    "build/eco/src/rtl/prune_merge.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/score_input.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/state_lane.sv",
    "build/eco/src/rtl/vsd.sv",
    "build/eco/src/rtl/word_end_recorder.sv"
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
      "build/eco/src/tb/vsd_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/vsd_model.py",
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
