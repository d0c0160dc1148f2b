{
  "top": "iqse_partition",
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
    "rtl/partition/iqse_word_assembly.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "clk_adapt",
      "period_ns": 2.2856,
      "target_ns": 2.2856
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqse_partition_tb",
    "files": [
      "tb/iqse_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=part_workload",
      "+test=part_packets",
      "+test=part_restart",
      "+test=part_reset_first_even",
      "+test=part_reset_first_odd",
      "+test=part_reset_mid",
      "+test=part_resets",
      "+test=part_adapt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iqse_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iqse_partition.func.sdc"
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
