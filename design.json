{
  "top": "bhola_acq",
  "files": [
    "rtl/acq_apb_regs.sv",
    "rtl/acq_carrier_nco.sv",
    "rtl/acq_cdc_handshake.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_gen.sv",
    "rtl/acq_combiner.sv",
    "rtl/acq_corner_turn.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_epoch_store.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_constant.sv",
    "rtl/acq_fft_scale.sv",
    "rtl/acq_fft_stage.sv",
    "rtl/acq_fft_transpose.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_front_end.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_result_port.sv",
    "rtl/acq_sample_port.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram_256x128.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_stall.sv",
    "rtl/acq_sync.sv",
    "rtl/bhola_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bhola_acq_tb",
    "files": [
      "tb/acq_tb_addresses_pkg.sv",
      "tb/acq_tb_apb_master.sv",
      "tb/acq_tb_result_sink.sv",
      "tb/acq_tb_sample_source.sv",
      "tb/bhola_acq_tb.sv",
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=lengths",
      "+test=doppler",
      "+test=detector",
      "+test=stall_control",
      "+test=reset_edge",
      "+test=source_rule"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bhola_acq_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bhola_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
