{
  "top": "iqse",
  "files": [
    "rtl/common/iqse_icg.v",
    "rtl/common/iqse_logram.v",
    "rtl/common/iqse_regfile.v",
    "rtl/partition/iqse_adapt.v",
    "rtl/partition/iqse_filter.v",
    "rtl/partition/iqse_grad_accumulator.v",
    "rtl/partition/iqse_grad_engine.v",
    "rtl/partition/iqse_grad_half_engine.v",
    "rtl/partition/iqse_grad_sender.v",
    "rtl/partition/iqse_output_stage.v",
    "rtl/partition/iqse_partition.v",
    "rtl/partition/iqse_partition_flags.v",
    "rtl/partition/iqse_phase_detector.v",
    "rtl/partition/iqse_polarization.v",
    "rtl/partition/iqse_rotator.v",
    "rtl/partition/iqse_slicer.v",
    "rtl/partition/iqse_tap_shadow.v",
    "rtl/partition/iqse_window_walker.v",
    "rtl/partition/iqse_window_writer.v",
    "rtl/partition/iqse_word_assembly.v",
    "rtl/top/iqse.v",
    "rtl/top/iqse_answer_mux.v",
    "rtl/top/iqse_clock_divider.v",
    "rtl/top/iqse_flags.v",
    "rtl/top/iqse_logger.v",
    "rtl/top/iqse_phase_loop.v",
    "rtl/top/iqse_registers.v",
    "rtl/top/iqse_reset.v",
    "rtl/top/iqse_reset_copy.v",
    "rtl/top/iqse_sincos_table.v",
    "rtl/top/iqse_tap_adapt.v",
    "rtl/top/iqse_tap_integrator.v",
    "rtl/top/iqse_window.v"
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
    "top": "iqse_log_status_tb",
    "files": [
      "tb/iqse_log_status_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=log_status_reads",
      "+test=log_status_contention",
      "+test=log_interval"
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
