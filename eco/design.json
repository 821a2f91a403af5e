{
  "top": "bhola_acq",
  "files": [
    "build/eco/source/rtl/acq_apb_regs.sv",
    "build/eco/source/rtl/acq_carrier_nco.sv",
    "build/eco/source/rtl/acq_cdc_handshake.sv",
    "build/eco/source/rtl/acq_clock_gate.sv",
    "build/eco/source/rtl/acq_code_gen.sv",
    "build/eco/source/rtl/acq_combiner.sv",
    "build/eco/source/rtl/acq_corner_turn.sv",
    "build/eco/source/rtl/acq_correlator.sv",
    "build/eco/source/rtl/acq_detector.sv",
    "build/eco/source/rtl/acq_epoch_store.sv",
    "build/eco/source/rtl/acq_fft.sv",
    "build/eco/source/rtl/acq_fft_constant.sv",
    "build/eco/source/rtl/acq_fft_scale.sv",
    "build/eco/source/rtl/acq_fft_stage.sv",
    "build/eco/source/rtl/acq_fft_transpose.sv",
    "build/eco/source/rtl/acq_fft_twiddle.sv",
    "build/eco/source/rtl/acq_front_end.sv",
    "build/eco/source/rtl/acq_lane.sv",
    "build/eco/source/rtl/acq_reset_sync.sv",
    "build/eco/source/rtl/acq_result_port.sv",
    "build/eco/source/rtl/acq_sample_port.sv",
    "build/eco/source/rtl/acq_sequencer.sv",
    "build/eco/source/rtl/acq_sram_256x128.sv",
    "build/eco/source/rtl/acq_sram_256x64.sv",
    "build/eco/source/rtl/acq_stall.sv",
    "build/eco/source/rtl/acq_sync.sv",
    "build/eco/source/rtl/bhola_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/source/tb/acq_tb_addresses_pkg.sv",
      "build/eco/source/tb/acq_tb_apb_master.sv",
      "build/eco/source/tb/acq_tb_result_sink.sv",
      "build/eco/source/tb/acq_tb_sample_source.sv",
      "build/eco/source/tb/bhola_acq_tb.sv",
      "build/eco/source/sim/fakeram_256x64.v",
      "build/eco/source/sim/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/source/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/source/tests/cases",
      "+test=reset_core +cases=build/eco/source/tests/cases",
      "+test=reset_apb +cases=build/eco/source/tests/cases",
      "+test=apb +cases=build/eco/source/tests/cases",
      "+test=lengths +cases=build/eco/source/tests/cases",
      "+test=doppler +cases=build/eco/source/tests/cases",
      "+test=detector +cases=build/eco/source/tests/cases",
      "+test=stall_control +cases=build/eco/source/tests/cases",
      "+test=reset_edge +cases=build/eco/source/tests/cases",
      "+test=source_rule +cases=build/eco/source/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/bhola_acq_model.py",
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
