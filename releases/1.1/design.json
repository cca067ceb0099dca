{
  "top": "iru",
  "files": [
    "releases/1.1/rtl/iru_pkg.sv",
    "releases/1.1/rtl/iru_clock_gate.sv",
    "releases/1.1/rtl/iru_sync.sv",
    "releases/1.1/rtl/iru_reset_sync.sv",
    "releases/1.1/rtl/iru_sram_256x64.sv",
    "releases/1.1/rtl/iru_sram_256x32.sv",
    "releases/1.1/rtl/iru_ring.sv",
    "releases/1.1/rtl/iru_burst_detector.sv",
    "releases/1.1/rtl/iru_chirp_writer.sv",
    "releases/1.1/rtl/iru_twiddle_rom.sv",
    "releases/1.1/rtl/iru_butterfly.sv",
    "releases/1.1/rtl/iru_fft_engine.sv",
    "releases/1.1/rtl/iru_sort_element.sv",
    "releases/1.1/rtl/iru_sorter.sv",
    "releases/1.1/rtl/iru_output.sv",
    "releases/1.1/rtl/iru_sequencer.sv",
    "releases/1.1/rtl/iru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "iru_tb",
    "files": [
      "tb/iru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=fast_input",
      "+test=framing",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=detector",
      "+test=arithmetic",
      "+test=settings",
      "+test=reset_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iru_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "releases/1.1/flow/settings.tcl",
    "sdc": [
      "releases/1.1/constraints/iru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA Implementation of Iterative Hard Thresholding (dissertation), section 4.2.5.1"
    ]
  }
}
