{
  "top": "iru",
  "files": [
    "rtl/iru_pkg.sv",
    "rtl/iru_clock_gate.sv",
    "rtl/iru_sync.sv",
    "rtl/iru_reset_sync.sv",
    "rtl/iru_sram_256x64.sv",
    "rtl/iru_sram_256x32.sv",
    "rtl/iru_ring.sv",
    "rtl/iru_burst_detector.sv",
    "rtl/iru_chirp_writer.sv",
    "rtl/iru_twiddle_rom.sv",
    "rtl/iru_butterfly.sv",
    "rtl/iru_fft_engine.sv",
    "rtl/iru_sort_element.sv",
    "rtl/iru_sorter.sv",
    "rtl/iru_output.sv",
    "rtl/iru_sequencer.sv",
    "rtl/iru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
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
      "+test=ring +period_ns=6.39",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=detector",
      "+test=arithmetic",
      "+test=settings",
      "+test=reset_race +period_ns=6.39"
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
    "config": "releases/1.3/flow/settings.tcl",
    "sdc": [
      "releases/1.3/constraints/iru_func.sdc"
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
