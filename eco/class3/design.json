{
  "top": "mci",
  "files": [
    "build/eco/class3/src/rtl/mci_pkg.sv",
    "build/eco/class3/src/rtl/mci_sync.sv",
    "build/eco/class3/src/rtl/mci_reset_sync.sv",
    "build/eco/class3/src/rtl/mci_clock_gate.sv",
    "build/eco/class3/src/rtl/mci_sram_256x32.sv",
    "build/eco/class3/src/rtl/mci_window.sv",
    "build/eco/class3/src/rtl/mci_registers.sv",
    "build/eco/class3/src/rtl/mci_vector_conditioner.sv",
    "build/eco/class3/src/rtl/mci_tile_fetcher.sv",
    "build/eco/class3/src/rtl/mci_block_stager.sv",
    "build/eco/class3/src/rtl/mci_pixel_lane.sv",
    "build/eco/class3/src/rtl/mci_output_packer.sv",
    "build/eco/class3/src/rtl/mci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "mci_tb",
    "files": [
      "build/eco/class3/src/tb/mci_tb_memory.sv",
      "build/eco/class3/src/tb/mci_tb_estimator.sv",
      "build/eco/class3/src/tb/mci_tb_display.sv",
      "build/eco/class3/src/tb/mci_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/class3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/class3/src/tests/cases",
      "+test=still +cases=build/eco/class3/src/tests/cases",
      "+test=vectors +cases=build/eco/class3/src/tests/cases",
      "+test=pans +cases=build/eco/class3/src/tests/cases",
      "+test=shapes +cases=build/eco/class3/src/tests/cases",
      "+test=stalls +cases=build/eco/class3/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/class3/src/tests/cases",
      "+test=axi_errors +cases=build/eco/class3/src/tests/cases",
      "+test=core_reset +cases=build/eco/class3/src/tests/cases",
      "+test=apb_reset +cases=build/eco/class3/src/tests/cases",
      "+test=registers +cases=build/eco/class3/src/tests/cases",
      "+test=registers +pclk_ns=5 +cases=build/eco/class3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/class3/src/model/mci_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco/class3/src/constraints/mci_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 18.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
