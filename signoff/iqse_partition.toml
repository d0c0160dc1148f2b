include = "signoff/iqse_partition.limits.toml"
design = "designs/iqse_partition.json"
related_clocks = [["clk", "clk_adapt"]]

# Port budgets of the partition, from the top's wires (specification, Timing
# budgets); the minimum input delays are the top's fastest register paths
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
input_ns = [0.015, 0.7]

[[timing.port]]
name = "loop_*"
input_ns = [0.015, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "adapt_*"
input_ns = [0.015, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/flow/partition/1_synth.v"
odb = "build/flow/partition/6_final.odb"
gds = "build/flow/partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqse_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Top testbench, all four copies
[[extra_bench]]
top = "iqse_tb"
files = [
    "rtl/common/iqse_icg.v",
    "rtl/common/iqse_logram.v",
    "rtl/common/iqse_regfile.v",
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
    "rtl/top/iqse_window.v",
    "tb/iqse_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload",
    "+test=loop_latency",
    "+test=packets",
    "+test=log_burst",
    "+test=reset_first_even",
    "+test=reset_first_odd",
    "+test=reset_mid",
    "+test=restart",
    "+test=identity",
    "+test=cross",
    "+test=skew",
    "+test=skew_range",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
