{
  "top": "venosa_nta",
  "files": [
    "rtl/nta_ahb_slave.v",
    "rtl/nta_async_fifo.v",
    "rtl/nta_butterfly.v",
    "rtl/nta_capture.v",
    "rtl/nta_capture_frontend.v",
    "rtl/nta_clock_gate.v",
    "rtl/nta_complex_multiplier.v",
    "rtl/nta_divider.v",
    "rtl/nta_fft_address.v",
    "rtl/nta_fft_engine.v",
    "rtl/nta_isqrt.v",
    "rtl/nta_passthrough.v",
    "rtl/nta_peak_search.v",
    "rtl/nta_phasor.v",
    "rtl/nta_phasor_table.v",
    "rtl/nta_power.v",
    "rtl/nta_reset_sync.v",
    "rtl/nta_sequencer.v",
    "rtl/nta_sram.v",
    "rtl/nta_sync.v",
    "rtl/nta_twiddle_rom.v",
    "rtl/nta_xspec.v",
    "rtl/nta_zoom.v",
    "rtl/nta_zoom_lane.v",
    "rtl/venosa_nta.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.52,
      "target_ns": 12.52
    },
    {
      "port": "clk_demod",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_demod_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venosa_nta_tb",
    "files": [
      "tb/venosa_nta_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ahb +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_demod +seed=5",
      "+test=reset_bus +seed=6",
      "+test=reset_min +seed=7",
      "+test=abort +seed=8",
      "+test=pps +seed=9",
      "+test=passthrough +seed=10",
      "+test=irq +seed=11",
      "+test=reset_arm +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/venosa_nta_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/venosa_nta/config.mk",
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