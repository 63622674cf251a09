{
  "top": "tcm_decoder",
  "files": [
    "rtl/tcm_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/tcm_prefix_adder.sv",
    "rtl/tcm_modulo_less.sv",
    "rtl/tcm_class_distance.sv",
    "rtl/tcm_tone_slice.sv",
    "rtl/tcm_tone_label.sv",
    "rtl/tcm_tone_metric.sv",
    "rtl/tcm_bmu.sv",
    "rtl/tcm_smu.sv",
    "rtl/tcm_cmp.sv",
    "rtl/tcm_tbu.sv",
    "rtl/tcm_input.sv",
    "rtl/tcm_point_buffer.sv",
    "rtl/tcm_survivor.sv",
    "rtl/tcm_output.sv",
    "rtl/tcm_sequencer.sv",
    "rtl/tcm_ring.sv",
    "rtl/tcm_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "tcm_decoder_tb",
    "files": [
      "model/tcm_model_pkg.sv",
      "tb/tcm_decoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noisy +seed=1",
      "+test=noisy +seed=2",
      "+test=constellations",
      "+test=lengths",
      "+test=framing",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcm_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msteps_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.992.3, clause 8.6.2 (trellis coder)",
      "Low-power asynchronous Viterbi decoder (reference paper)"
    ]
  }
}
