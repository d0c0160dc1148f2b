{
  "top": "iqse",
  "files": [
    "build/eco/rtl/common/iqse_icg.v",
    "build/eco/rtl/common/iqse_logram.v",
    "build/eco/rtl/common/iqse_regfile.v",
    "build/eco/rtl/partition/iqse_adapt.v",
    "build/eco/rtl/partition/iqse_filter.v",
    "build/eco/rtl/partition/iqse_grad_accumulator.v",
    "build/eco/rtl/partition/iqse_grad_engine.v",
    "build/eco/rtl/partition/iqse_grad_half_engine.v",
    "build/eco/rtl/partition/iqse_grad_sender.v",
    "build/eco/rtl/partition/iqse_output_stage.v",
    "build/eco/rtl/partition/iqse_partition.v",
    "build/eco/rtl/partition/iqse_partition_flags.v",
    "build/eco/rtl/partition/iqse_phase_detector.v",
    "build/eco/rtl/partition/iqse_polarization.v",
    "build/eco/rtl/partition/iqse_rotator.v",
    "build/eco/rtl/partition/iqse_slicer.v",
    "build/eco/rtl/partition/iqse_tap_shadow.v",
    "build/eco/rtl/partition/iqse_window_walker.v",
    "build/eco/rtl/partition/iqse_window_writer.v",
    "build/eco/rtl/partition/iqse_word_assembly.v",
    "build/eco/rtl/top/iqse.v",
    "build/eco/rtl/top/iqse_answer_mux.v",
    "build/eco/rtl/top/iqse_clock_divider.v",
    "build/eco/rtl/top/iqse_flags.v",
    "build/eco/rtl/top/iqse_logger.v",
    "build/eco/rtl/top/iqse_phase_loop.v",
    "build/eco/rtl/top/iqse_registers.v",
    "build/eco/rtl/top/iqse_reset.v",
    "build/eco/rtl/top/iqse_reset_copy.v",
    "build/eco/rtl/top/iqse_sincos_table.v",
    "build/eco/rtl/top/iqse_tap_adapt.v",
    "build/eco/rtl/top/iqse_tap_integrator.v",
    "build/eco/rtl/top/iqse_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqse_freq_hold_tb",
    "files": [
      "tb/iqse_freq_hold_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=freq_hold",
      "+test=freq_hold_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iqse_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "iqse_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iqse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
