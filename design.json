{
  "top": "bre",
  "files": [
    "rtl/bre.sv",
    "rtl/bre_accumulator.sv",
    "rtl/bre_bank_ctrl.sv",
    "rtl/bre_booth_encode.sv",
    "rtl/bre_butterfly.sv",
    "rtl/bre_capture.sv",
    "rtl/bre_clock_gate.sv",
    "rtl/bre_coarse.sv",
    "rtl/bre_complex_mul.sv",
    "rtl/bre_compress.sv",
    "rtl/bre_cordic.sv",
    "rtl/bre_corr_mult.sv",
    "rtl/bre_correlator.sv",
    "rtl/bre_delay_split.sv",
    "rtl/bre_derotate.sv",
    "rtl/bre_divider.sv",
    "rtl/bre_fft_sequencer.sv",
    "rtl/bre_mul24.sv",
    "rtl/bre_nco.sv",
    "rtl/bre_peak.sv",
    "rtl/bre_prefix_add.sv",
    "rtl/bre_product_sum.sv",
    "rtl/bre_quarter_wave.sv",
    "rtl/bre_refine.sv",
    "rtl/bre_regs.sv",
    "rtl/bre_reset_sync.sv",
    "rtl/bre_result.sv",
    "rtl/bre_ring_bridge.sv",
    "rtl/bre_ring_node.sv",
    "rtl/bre_sine_table.sv",
    "rtl/bre_solver.sv",
    "rtl/bre_sram256.sv",
    "rtl/bre_sram512.sv",
    "rtl/bre_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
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
    "top": "bre_tb",
    "files": [
      "tb/bre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=doppler",
      "+test=backpressure",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=overflow",
      "+test=settings",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bre_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
