{
  "top": "bre",
  "files": [
    "build/eco/rtl/bre.sv",
    "build/eco/rtl/bre_accumulator.sv",
    "build/eco/rtl/bre_bank_ctrl.sv",
    "build/eco/rtl/bre_booth_encode.sv",
    "build/eco/rtl/bre_butterfly.sv",
    "build/eco/rtl/bre_capture.sv",
    "build/eco/rtl/bre_clock_gate.sv",
    "build/eco/rtl/bre_coarse.sv",
    "build/eco/rtl/bre_complex_mul.sv",
    "build/eco/rtl/bre_compress.sv",
    "build/eco/rtl/bre_cordic.sv",
    "build/eco/rtl/bre_corr_mult.sv",
    "build/eco/rtl/bre_correlator.sv",
    "build/eco/rtl/bre_delay_split.sv",
    "build/eco/rtl/bre_derotate.sv",
    "build/eco/rtl/bre_divider.sv",
    "build/eco/rtl/bre_fft_sequencer.sv",
    "build/eco/rtl/bre_mul24.sv",
    "build/eco/rtl/bre_nco.sv",
    "build/eco/rtl/bre_peak.sv",
    "build/eco/rtl/bre_prefix_add.sv",
    "build/eco/rtl/bre_product_sum.sv",
    "build/eco/rtl/bre_quarter_wave.sv",
    "build/eco/rtl/bre_refine.sv",
    "build/eco/rtl/bre_regs.sv",
    "build/eco/rtl/bre_reset_sync.sv",
    "build/eco/rtl/bre_result.sv",
    "build/eco/rtl/bre_ring_bridge.sv",
    "build/eco/rtl/bre_ring_node.sv",
    "build/eco/rtl/bre_sine_table.sv",
    "build/eco/rtl/bre_solver.sv",
    "build/eco/rtl/bre_sram256.sv",
    "build/eco/rtl/bre_sram512.sv",
    "build/eco/rtl/bre_sync.sv"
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
      "build/eco/tb/bre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=converge +cases=tests/cases/eco",
      "+test=doppler +cases=tests/cases/eco",
      "+test=backpressure +cases=tests/cases/eco",
      "+test=errors +cases=tests/cases/eco",
      "+test=ring +cases=tests/cases/eco",
      "+test=reset_core +cases=tests/cases/eco",
      "+test=reset_ring +cases=tests/cases/eco",
      "+test=reset_both +cases=tests/cases/eco",
      "+test=overflow +cases=tests/cases/eco",
      "+test=settings +cases=tests/cases/eco",
      "+test=edges +cases=tests/cases/eco"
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
