{
  "top": "iru",
  "files": [
    "build/iru-1.4/src/rtl/iru_pkg.sv",
    "build/iru-1.4/src/rtl/iru_clock_gate.sv",
    "build/iru-1.4/src/rtl/iru_sync.sv",
    "build/iru-1.4/src/rtl/iru_reset_sync.sv",
    "build/iru-1.4/src/rtl/iru_sram_256x64.sv",
    "build/iru-1.4/src/rtl/iru_sram_256x32.sv",
    "build/iru-1.4/src/rtl/iru_ring.sv",
    "build/iru-1.4/src/rtl/iru_burst_detector.sv",
    "build/iru-1.4/src/rtl/iru_chirp_writer.sv",
    "build/iru-1.4/src/rtl/iru_twiddle_rom.sv",
    "build/iru-1.4/src/rtl/iru_butterfly.sv",
    "build/iru-1.4/src/rtl/iru_fft_engine.sv",
    "build/iru-1.4/src/rtl/iru_sort_element.sv",
    "build/iru-1.4/src/rtl/iru_sorter.sv",
    "build/iru-1.4/src/rtl/iru_output.sv",
    "build/iru-1.4/src/rtl/iru_sequencer.sv",
    "build/iru-1.4/src/rtl/iru.sv"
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
      "build/iru-1.4/src/tb/iru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/iru-1.4/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/iru-1.4/src/tests/cases",
      "+test=backpressure +cases=build/iru-1.4/src/tests/cases +seed=1",
      "+test=backpressure +cases=build/iru-1.4/src/tests/cases +seed=2",
      "+test=fast_input +cases=build/iru-1.4/src/tests/cases",
      "+test=framing +cases=build/iru-1.4/src/tests/cases",
      "+test=ring +cases=build/iru-1.4/src/tests/cases +period_ns=6.39",
      "+test=reset_core +cases=build/iru-1.4/src/tests/cases",
      "+test=reset_ring +cases=build/iru-1.4/src/tests/cases",
      "+test=detector +cases=build/iru-1.4/src/tests/cases",
      "+test=arithmetic +cases=build/iru-1.4/src/tests/cases",
      "+test=settings +cases=build/iru-1.4/src/tests/cases",
      "+test=reset_race +cases=build/iru-1.4/src/tests/cases +period_ns=6.39"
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
