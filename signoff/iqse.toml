include = "signoff/iqse.limits.toml"
design = "$design"
patience = 4

# The routed partition's views. CI writes views of the placed partition
# and runs the early check with -D partition_views=build/flow/partition/views.
# make signoff runs bench and gatesim once more for each own bench, with
# -D design=designs/iqse_freq_hold.json and designs/iqse_log_status.json.
[vars]
design = "design.json"
partition_views = "build/flow/partition/final"
top_dir = "build/flow/top"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqse.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "iqse_partition"
lef = "$partition_views/iqse_partition.lef"
gds = "build/flow/partition/6_final.gds"
lib = { slow = "$partition_views/iqse_partition.SS.lib", fast = "$partition_views/iqse_partition.FF.lib", typical = "$partition_views/iqse_partition.TT.lib" }

# Own benches beside the locked one: frequency hold, and the log status
# pointer against the log writes
[[extra_bench]]
top = "iqse_freq_hold_tb"
files = ["tb/iqse_freq_hold_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=freq_hold", "+test=freq_hold_reset"]

[[extra_bench]]
top = "iqse_log_status_tb"
files = ["tb/iqse_log_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=log_status_reads", "+test=log_status_contention"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# Port budgets in scan shift and of the scan ports, which the specification's
# limits leave to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.52]

# Feed points of the chip's grid on the M9 straps, written by
# scripts/feed_points.tcl from the top's floorplan
[power]
sources.VDD = [
    ["M9", 23.896, 26.730],
    ["M9", 23.896, 28.730],
    ["M9", 23.896, 30.730],
    ["M9", 23.896, 32.730],
    ["M9", 23.896, 34.730],
    ["M9", 23.896, 36.730],
    ["M9", 23.896, 38.730],
    ["M9", 23.896, 40.730],
    ["M9", 23.896, 66.730],
    ["M9", 23.896, 68.730],
    ["M9", 23.896, 70.730],
    ["M9", 23.896, 72.730],
    ["M9", 23.896, 74.730],
    ["M9", 23.896, 76.730],
    ["M9", 23.896, 78.730],
    ["M9", 23.896, 80.730],
    ["M9", 31.096, 26.730],
    ["M9", 31.096, 28.730],
    ["M9", 31.096, 30.730],
    ["M9", 31.096, 32.730],
    ["M9", 31.096, 34.730],
    ["M9", 31.096, 36.730],
    ["M9", 31.096, 38.730],
    ["M9", 31.096, 40.730],
    ["M9", 31.096, 66.730],
    ["M9", 31.096, 68.730],
    ["M9", 31.096, 70.730],
    ["M9", 31.096, 72.730],
    ["M9", 31.096, 74.730],
    ["M9", 31.096, 76.730],
    ["M9", 31.096, 78.730],
    ["M9", 31.096, 80.730],
    ["M9", 38.296, 26.730],
    ["M9", 38.296, 28.730],
    ["M9", 38.296, 30.730],
    ["M9", 38.296, 32.730],
    ["M9", 38.296, 34.730],
    ["M9", 38.296, 36.730],
    ["M9", 38.296, 38.730],
    ["M9", 38.296, 40.730],
    ["M9", 38.296, 66.730],
    ["M9", 38.296, 68.730],
    ["M9", 38.296, 70.730],
    ["M9", 38.296, 72.730],
    ["M9", 38.296, 74.730],
    ["M9", 38.296, 76.730],
    ["M9", 38.296, 78.730],
    ["M9", 38.296, 80.730],
    ["M9", 63.896, 26.730],
    ["M9", 63.896, 28.730],
    ["M9", 63.896, 30.730],
    ["M9", 63.896, 32.730],
    ["M9", 63.896, 34.730],
    ["M9", 63.896, 36.730],
    ["M9", 63.896, 38.730],
    ["M9", 63.896, 40.730],
    ["M9", 63.896, 66.730],
    ["M9", 63.896, 68.730],
    ["M9", 63.896, 70.730],
    ["M9", 63.896, 72.730],
    ["M9", 63.896, 74.730],
    ["M9", 63.896, 76.730],
    ["M9", 63.896, 78.730],
    ["M9", 63.896, 80.730],
    ["M9", 71.096, 26.730],
    ["M9", 71.096, 28.730],
    ["M9", 71.096, 30.730],
    ["M9", 71.096, 32.730],
    ["M9", 71.096, 34.730],
    ["M9", 71.096, 36.730],
    ["M9", 71.096, 38.730],
    ["M9", 71.096, 40.730],
    ["M9", 71.096, 66.730],
    ["M9", 71.096, 68.730],
    ["M9", 71.096, 70.730],
    ["M9", 71.096, 72.730],
    ["M9", 71.096, 74.730],
    ["M9", 71.096, 76.730],
    ["M9", 71.096, 78.730],
    ["M9", 71.096, 80.730],
    ["M9", 78.296, 26.730],
    ["M9", 78.296, 28.730],
    ["M9", 78.296, 30.730],
    ["M9", 78.296, 32.730],
    ["M9", 78.296, 34.730],
    ["M9", 78.296, 36.730],
    ["M9", 78.296, 38.730],
    ["M9", 78.296, 40.730],
    ["M9", 78.296, 66.730],
    ["M9", 78.296, 68.730],
    ["M9", 78.296, 70.730],
    ["M9", 78.296, 72.730],
    ["M9", 78.296, 74.730],
    ["M9", 78.296, 76.730],
    ["M9", 78.296, 78.730],
    ["M9", 78.296, 80.730],
    ["M9", 103.896, 26.730],
    ["M9", 103.896, 28.730],
    ["M9", 103.896, 30.730],
    ["M9", 103.896, 32.730],
    ["M9", 103.896, 34.730],
    ["M9", 103.896, 36.730],
    ["M9", 103.896, 38.730],
    ["M9", 103.896, 40.730],
    ["M9", 103.896, 66.730],
    ["M9", 103.896, 68.730],
    ["M9", 103.896, 70.730],
    ["M9", 103.896, 72.730],
    ["M9", 103.896, 74.730],
    ["M9", 103.896, 76.730],
    ["M9", 103.896, 78.730],
    ["M9", 103.896, 80.730],
    ["M9", 111.096, 26.730],
    ["M9", 111.096, 28.730],
    ["M9", 111.096, 30.730],
    ["M9", 111.096, 32.730],
    ["M9", 111.096, 34.730],
    ["M9", 111.096, 36.730],
    ["M9", 111.096, 38.730],
    ["M9", 111.096, 40.730],
    ["M9", 111.096, 66.730],
    ["M9", 111.096, 68.730],
    ["M9", 111.096, 70.730],
    ["M9", 111.096, 72.730],
    ["M9", 111.096, 74.730],
    ["M9", 111.096, 76.730],
    ["M9", 111.096, 78.730],
    ["M9", 111.096, 80.730],
    ["M9", 118.296, 26.730],
    ["M9", 118.296, 28.730],
    ["M9", 118.296, 30.730],
    ["M9", 118.296, 32.730],
    ["M9", 118.296, 34.730],
    ["M9", 118.296, 36.730],
    ["M9", 118.296, 38.730],
    ["M9", 118.296, 40.730],
    ["M9", 118.296, 66.730],
    ["M9", 118.296, 68.730],
    ["M9", 118.296, 70.730],
    ["M9", 118.296, 72.730],
    ["M9", 118.296, 74.730],
    ["M9", 118.296, 76.730],
    ["M9", 118.296, 78.730],
    ["M9", 118.296, 80.730],
    ["M9", 143.896, 26.730],
    ["M9", 143.896, 28.730],
    ["M9", 143.896, 30.730],
    ["M9", 143.896, 32.730],
    ["M9", 143.896, 34.730],
    ["M9", 143.896, 36.730],
    ["M9", 143.896, 38.730],
    ["M9", 143.896, 40.730],
    ["M9", 143.896, 66.730],
    ["M9", 143.896, 68.730],
    ["M9", 143.896, 70.730],
    ["M9", 143.896, 72.730],
    ["M9", 143.896, 74.730],
    ["M9", 143.896, 76.730],
    ["M9", 143.896, 78.730],
    ["M9", 143.896, 80.730],
    ["M9", 151.096, 26.730],
    ["M9", 151.096, 28.730],
    ["M9", 151.096, 30.730],
    ["M9", 151.096, 32.730],
    ["M9", 151.096, 34.730],
    ["M9", 151.096, 36.730],
    ["M9", 151.096, 38.730],
    ["M9", 151.096, 40.730],
    ["M9", 151.096, 66.730],
    ["M9", 151.096, 68.730],
    ["M9", 151.096, 70.730],
    ["M9", 151.096, 72.730],
    ["M9", 151.096, 74.730],
    ["M9", 151.096, 76.730],
    ["M9", 151.096, 78.730],
    ["M9", 151.096, 80.730],
    ["M9", 158.296, 26.730],
    ["M9", 158.296, 28.730],
    ["M9", 158.296, 30.730],
    ["M9", 158.296, 32.730],
    ["M9", 158.296, 34.730],
    ["M9", 158.296, 36.730],
    ["M9", 158.296, 38.730],
    ["M9", 158.296, 40.730],
    ["M9", 158.296, 66.730],
    ["M9", 158.296, 68.730],
    ["M9", 158.296, 70.730],
    ["M9", 158.296, 72.730],
    ["M9", 158.296, 74.730],
    ["M9", 158.296, 76.730],
    ["M9", 158.296, 78.730],
    ["M9", 158.296, 80.730],
    ["M9", 183.896, 26.730],
    ["M9", 183.896, 28.730],
    ["M9", 183.896, 30.730],
    ["M9", 183.896, 32.730],
    ["M9", 183.896, 34.730],
    ["M9", 183.896, 36.730],
    ["M9", 183.896, 38.730],
    ["M9", 183.896, 40.730],
    ["M9", 183.896, 66.730],
    ["M9", 183.896, 68.730],
    ["M9", 183.896, 70.730],
    ["M9", 183.896, 72.730],
    ["M9", 183.896, 74.730],
    ["M9", 183.896, 76.730],
    ["M9", 183.896, 78.730],
    ["M9", 183.896, 80.730],
    ["M9", 191.096, 26.730],
    ["M9", 191.096, 28.730],
    ["M9", 191.096, 30.730],
    ["M9", 191.096, 32.730],
    ["M9", 191.096, 34.730],
    ["M9", 191.096, 36.730],
    ["M9", 191.096, 38.730],
    ["M9", 191.096, 40.730],
    ["M9", 191.096, 66.730],
    ["M9", 191.096, 68.730],
    ["M9", 191.096, 70.730],
    ["M9", 191.096, 72.730],
    ["M9", 191.096, 74.730],
    ["M9", 191.096, 76.730],
    ["M9", 191.096, 78.730],
    ["M9", 191.096, 80.730],
    ["M9", 198.296, 26.730],
    ["M9", 198.296, 28.730],
    ["M9", 198.296, 30.730],
    ["M9", 198.296, 32.730],
    ["M9", 198.296, 34.730],
    ["M9", 198.296, 36.730],
    ["M9", 198.296, 38.730],
    ["M9", 198.296, 40.730],
    ["M9", 198.296, 66.730],
    ["M9", 198.296, 68.730],
    ["M9", 198.296, 70.730],
    ["M9", 198.296, 72.730],
    ["M9", 198.296, 74.730],
    ["M9", 198.296, 76.730],
    ["M9", 198.296, 78.730],
    ["M9", 198.296, 80.730],
    ["M9", 223.896, 26.730],
    ["M9", 223.896, 28.730],
    ["M9", 223.896, 30.730],
    ["M9", 223.896, 32.730],
    ["M9", 223.896, 34.730],
    ["M9", 223.896, 36.730],
    ["M9", 223.896, 38.730],
    ["M9", 223.896, 40.730],
    ["M9", 223.896, 66.730],
    ["M9", 223.896, 68.730],
    ["M9", 223.896, 70.730],
    ["M9", 223.896, 72.730],
    ["M9", 223.896, 74.730],
    ["M9", 223.896, 76.730],
    ["M9", 223.896, 78.730],
    ["M9", 223.896, 80.730],
    ["M9", 231.096, 26.730],
    ["M9", 231.096, 28.730],
    ["M9", 231.096, 30.730],
    ["M9", 231.096, 32.730],
    ["M9", 231.096, 34.730],
    ["M9", 231.096, 36.730],
    ["M9", 231.096, 38.730],
    ["M9", 231.096, 40.730],
    ["M9", 231.096, 66.730],
    ["M9", 231.096, 68.730],
    ["M9", 231.096, 70.730],
    ["M9", 231.096, 72.730],
    ["M9", 231.096, 74.730],
    ["M9", 231.096, 76.730],
    ["M9", 231.096, 78.730],
    ["M9", 231.096, 80.730],
    ["M9", 238.296, 26.730],
    ["M9", 238.296, 28.730],
    ["M9", 238.296, 30.730],
    ["M9", 238.296, 32.730],
    ["M9", 238.296, 34.730],
    ["M9", 238.296, 36.730],
    ["M9", 238.296, 38.730],
    ["M9", 238.296, 40.730],
    ["M9", 238.296, 66.730],
    ["M9", 238.296, 68.730],
    ["M9", 238.296, 70.730],
    ["M9", 238.296, 72.730],
    ["M9", 238.296, 74.730],
    ["M9", 238.296, 76.730],
    ["M9", 238.296, 78.730],
    ["M9", 238.296, 80.730],
    ["M9", 263.896, 26.730],
    ["M9", 263.896, 28.730],
    ["M9", 263.896, 30.730],
    ["M9", 263.896, 32.730],
    ["M9", 263.896, 34.730],
    ["M9", 263.896, 36.730],
    ["M9", 263.896, 38.730],
    ["M9", 263.896, 40.730],
    ["M9", 263.896, 66.730],
    ["M9", 263.896, 68.730],
    ["M9", 263.896, 70.730],
    ["M9", 263.896, 72.730],
    ["M9", 263.896, 74.730],
    ["M9", 263.896, 76.730],
    ["M9", 263.896, 78.730],
    ["M9", 263.896, 80.730],
    ["M9", 271.096, 26.730],
    ["M9", 271.096, 28.730],
    ["M9", 271.096, 30.730],
    ["M9", 271.096, 32.730],
    ["M9", 271.096, 34.730],
    ["M9", 271.096, 36.730],
    ["M9", 271.096, 38.730],
    ["M9", 271.096, 40.730],
    ["M9", 271.096, 66.730],
    ["M9", 271.096, 68.730],
    ["M9", 271.096, 70.730],
    ["M9", 271.096, 72.730],
    ["M9", 271.096, 74.730],
    ["M9", 271.096, 76.730],
    ["M9", 271.096, 78.730],
    ["M9", 271.096, 80.730],
    ["M9", 278.296, 26.730],
    ["M9", 278.296, 28.730],
    ["M9", 278.296, 30.730],
    ["M9", 278.296, 32.730],
    ["M9", 278.296, 34.730],
    ["M9", 278.296, 36.730],
    ["M9", 278.296, 38.730],
    ["M9", 278.296, 40.730],
    ["M9", 278.296, 66.730],
    ["M9", 278.296, 68.730],
    ["M9", 278.296, 70.730],
    ["M9", 278.296, 72.730],
    ["M9", 278.296, 74.730],
    ["M9", 278.296, 76.730],
    ["M9", 278.296, 78.730],
    ["M9", 278.296, 80.730],
    ["M9", 303.896, 26.730],
    ["M9", 303.896, 28.730],
    ["M9", 303.896, 30.730],
    ["M9", 303.896, 32.730],
    ["M9", 303.896, 34.730],
    ["M9", 303.896, 36.730],
    ["M9", 303.896, 38.730],
    ["M9", 303.896, 40.730],
    ["M9", 303.896, 66.730],
    ["M9", 303.896, 68.730],
    ["M9", 303.896, 70.730],
    ["M9", 303.896, 72.730],
    ["M9", 303.896, 74.730],
    ["M9", 303.896, 76.730],
    ["M9", 303.896, 78.730],
    ["M9", 303.896, 80.730],
    ["M9", 311.096, 26.730],
    ["M9", 311.096, 28.730],
    ["M9", 311.096, 30.730],
    ["M9", 311.096, 32.730],
    ["M9", 311.096, 34.730],
    ["M9", 311.096, 36.730],
    ["M9", 311.096, 38.730],
    ["M9", 311.096, 40.730],
    ["M9", 311.096, 66.730],
    ["M9", 311.096, 68.730],
    ["M9", 311.096, 70.730],
    ["M9", 311.096, 72.730],
    ["M9", 311.096, 74.730],
    ["M9", 311.096, 76.730],
    ["M9", 311.096, 78.730],
    ["M9", 311.096, 80.730],
    ["M9", 318.296, 26.730],
    ["M9", 318.296, 28.730],
    ["M9", 318.296, 30.730],
    ["M9", 318.296, 32.730],
    ["M9", 318.296, 34.730],
    ["M9", 318.296, 36.730],
    ["M9", 318.296, 38.730],
    ["M9", 318.296, 40.730],
    ["M9", 318.296, 66.730],
    ["M9", 318.296, 68.730],
    ["M9", 318.296, 70.730],
    ["M9", 318.296, 72.730],
    ["M9", 318.296, 74.730],
    ["M9", 318.296, 76.730],
    ["M9", 318.296, 78.730],
    ["M9", 318.296, 80.730],
    ["M9", 343.896, 26.730],
    ["M9", 343.896, 28.730],
    ["M9", 343.896, 30.730],
    ["M9", 343.896, 32.730],
    ["M9", 343.896, 34.730],
    ["M9", 343.896, 36.730],
    ["M9", 343.896, 38.730],
    ["M9", 343.896, 40.730],
    ["M9", 343.896, 66.730],
    ["M9", 343.896, 68.730],
    ["M9", 343.896, 70.730],
    ["M9", 343.896, 72.730],
    ["M9", 343.896, 74.730],
    ["M9", 343.896, 76.730],
    ["M9", 343.896, 78.730],
    ["M9", 343.896, 80.730],
    ["M9", 351.096, 26.730],
    ["M9", 351.096, 28.730],
    ["M9", 351.096, 30.730],
    ["M9", 351.096, 32.730],
    ["M9", 351.096, 34.730],
    ["M9", 351.096, 36.730],
    ["M9", 351.096, 38.730],
    ["M9", 351.096, 40.730],
    ["M9", 351.096, 66.730],
    ["M9", 351.096, 68.730],
    ["M9", 351.096, 70.730],
    ["M9", 351.096, 72.730],
    ["M9", 351.096, 74.730],
    ["M9", 351.096, 76.730],
    ["M9", 351.096, 78.730],
    ["M9", 351.096, 80.730],
    ["M9", 358.296, 26.730],
    ["M9", 358.296, 28.730],
    ["M9", 358.296, 30.730],
    ["M9", 358.296, 32.730],
    ["M9", 358.296, 34.730],
    ["M9", 358.296, 36.730],
    ["M9", 358.296, 38.730],
    ["M9", 358.296, 40.730],
    ["M9", 358.296, 66.730],
    ["M9", 358.296, 68.730],
    ["M9", 358.296, 70.730],
    ["M9", 358.296, 72.730],
    ["M9", 358.296, 74.730],
    ["M9", 358.296, 76.730],
    ["M9", 358.296, 78.730],
    ["M9", 358.296, 80.730],
    ["M9", 383.896, 26.730],
    ["M9", 383.896, 28.730],
    ["M9", 383.896, 30.730],
    ["M9", 383.896, 32.730],
    ["M9", 383.896, 34.730],
    ["M9", 383.896, 36.730],
    ["M9", 383.896, 38.730],
    ["M9", 383.896, 40.730],
    ["M9", 383.896, 66.730],
    ["M9", 383.896, 68.730],
    ["M9", 383.896, 70.730],
    ["M9", 383.896, 72.730],
    ["M9", 383.896, 74.730],
    ["M9", 383.896, 76.730],
    ["M9", 383.896, 78.730],
    ["M9", 383.896, 80.730],
    ["M9", 391.096, 26.730],
    ["M9", 391.096, 28.730],
    ["M9", 391.096, 30.730],
    ["M9", 391.096, 32.730],
    ["M9", 391.096, 34.730],
    ["M9", 391.096, 36.730],
    ["M9", 391.096, 38.730],
    ["M9", 391.096, 40.730],
    ["M9", 391.096, 66.730],
    ["M9", 391.096, 68.730],
    ["M9", 391.096, 70.730],
    ["M9", 391.096, 72.730],
    ["M9", 391.096, 74.730],
    ["M9", 391.096, 76.730],
    ["M9", 391.096, 78.730],
    ["M9", 391.096, 80.730],
    ["M9", 398.296, 26.730],
    ["M9", 398.296, 28.730],
    ["M9", 398.296, 30.730],
    ["M9", 398.296, 32.730],
    ["M9", 398.296, 34.730],
    ["M9", 398.296, 36.730],
    ["M9", 398.296, 38.730],
    ["M9", 398.296, 40.730],
    ["M9", 398.296, 66.730],
    ["M9", 398.296, 68.730],
    ["M9", 398.296, 70.730],
    ["M9", 398.296, 72.730],
    ["M9", 398.296, 74.730],
    ["M9", 398.296, 76.730],
    ["M9", 398.296, 78.730],
    ["M9", 398.296, 80.730],
    ["M9", 423.896, 26.730],
    ["M9", 423.896, 28.730],
    ["M9", 423.896, 30.730],
    ["M9", 423.896, 32.730],
    ["M9", 423.896, 34.730],
    ["M9", 423.896, 36.730],
    ["M9", 423.896, 38.730],
    ["M9", 423.896, 40.730],
    ["M9", 423.896, 66.730],
    ["M9", 423.896, 68.730],
    ["M9", 423.896, 70.730],
    ["M9", 423.896, 72.730],
    ["M9", 423.896, 74.730],
    ["M9", 423.896, 76.730],
    ["M9", 423.896, 78.730],
    ["M9", 423.896, 80.730],
    ["M9", 431.096, 26.730],
    ["M9", 431.096, 28.730],
    ["M9", 431.096, 30.730],
    ["M9", 431.096, 32.730],
    ["M9", 431.096, 34.730],
    ["M9", 431.096, 36.730],
    ["M9", 431.096, 38.730],
    ["M9", 431.096, 40.730],
    ["M9", 431.096, 66.730],
    ["M9", 431.096, 68.730],
    ["M9", 431.096, 70.730],
    ["M9", 431.096, 72.730],
    ["M9", 431.096, 74.730],
    ["M9", 431.096, 76.730],
    ["M9", 431.096, 78.730],
    ["M9", 431.096, 80.730],
    ["M9", 438.296, 26.730],
    ["M9", 438.296, 28.730],
    ["M9", 438.296, 30.730],
    ["M9", 438.296, 32.730],
    ["M9", 438.296, 34.730],
    ["M9", 438.296, 36.730],
    ["M9", 438.296, 38.730],
    ["M9", 438.296, 40.730],
    ["M9", 438.296, 66.730],
    ["M9", 438.296, 68.730],
    ["M9", 438.296, 70.730],
    ["M9", 438.296, 72.730],
    ["M9", 438.296, 74.730],
    ["M9", 438.296, 76.730],
    ["M9", 438.296, 78.730],
    ["M9", 438.296, 80.730],
    ["M9", 463.896, 26.730],
    ["M9", 463.896, 28.730],
    ["M9", 463.896, 30.730],
    ["M9", 463.896, 32.730],
    ["M9", 463.896, 34.730],
    ["M9", 463.896, 36.730],
    ["M9", 463.896, 38.730],
    ["M9", 463.896, 40.730],
    ["M9", 463.896, 66.730],
    ["M9", 463.896, 68.730],
    ["M9", 463.896, 70.730],
    ["M9", 463.896, 72.730],
    ["M9", 463.896, 74.730],
    ["M9", 463.896, 76.730],
    ["M9", 463.896, 78.730],
    ["M9", 463.896, 80.730],
    ["M9", 471.096, 26.730],
    ["M9", 471.096, 28.730],
    ["M9", 471.096, 30.730],
    ["M9", 471.096, 32.730],
    ["M9", 471.096, 34.730],
    ["M9", 471.096, 36.730],
    ["M9", 471.096, 38.730],
    ["M9", 471.096, 40.730],
    ["M9", 471.096, 66.730],
    ["M9", 471.096, 68.730],
    ["M9", 471.096, 70.730],
    ["M9", 471.096, 72.730],
    ["M9", 471.096, 74.730],
    ["M9", 471.096, 76.730],
    ["M9", 471.096, 78.730],
    ["M9", 471.096, 80.730],
    ["M9", 478.296, 26.730],
    ["M9", 478.296, 28.730],
    ["M9", 478.296, 30.730],
    ["M9", 478.296, 32.730],
    ["M9", 478.296, 34.730],
    ["M9", 478.296, 36.730],
    ["M9", 478.296, 38.730],
    ["M9", 478.296, 40.730],
    ["M9", 478.296, 66.730],
    ["M9", 478.296, 68.730],
    ["M9", 478.296, 70.730],
    ["M9", 478.296, 72.730],
    ["M9", 478.296, 74.730],
    ["M9", 478.296, 76.730],
    ["M9", 478.296, 78.730],
    ["M9", 478.296, 80.730],
    ["M9", 503.896, 26.730],
    ["M9", 503.896, 28.730],
    ["M9", 503.896, 30.730],
    ["M9", 503.896, 32.730],
    ["M9", 503.896, 34.730],
    ["M9", 503.896, 36.730],
    ["M9", 503.896, 38.730],
    ["M9", 503.896, 40.730],
    ["M9", 503.896, 66.730],
    ["M9", 503.896, 68.730],
    ["M9", 503.896, 70.730],
    ["M9", 503.896, 72.730],
    ["M9", 503.896, 74.730],
    ["M9", 503.896, 76.730],
    ["M9", 503.896, 78.730],
    ["M9", 503.896, 80.730],
    ["M9", 511.096, 26.730],
    ["M9", 511.096, 28.730],
    ["M9", 511.096, 30.730],
    ["M9", 511.096, 32.730],
    ["M9", 511.096, 34.730],
    ["M9", 511.096, 36.730],
    ["M9", 511.096, 38.730],
    ["M9", 511.096, 40.730],
    ["M9", 511.096, 66.730],
    ["M9", 511.096, 68.730],
    ["M9", 511.096, 70.730],
    ["M9", 511.096, 72.730],
    ["M9", 511.096, 74.730],
    ["M9", 511.096, 76.730],
    ["M9", 511.096, 78.730],
    ["M9", 511.096, 80.730],
    ["M9", 518.296, 26.730],
    ["M9", 518.296, 28.730],
    ["M9", 518.296, 30.730],
    ["M9", 518.296, 32.730],
    ["M9", 518.296, 34.730],
    ["M9", 518.296, 36.730],
    ["M9", 518.296, 38.730],
    ["M9", 518.296, 40.730],
    ["M9", 518.296, 66.730],
    ["M9", 518.296, 68.730],
    ["M9", 518.296, 70.730],
    ["M9", 518.296, 72.730],
    ["M9", 518.296, 74.730],
    ["M9", 518.296, 76.730],
    ["M9", 518.296, 78.730],
    ["M9", 518.296, 80.730],
]
sources.VSS = [
    ["M9", 3.896, 26.730],
    ["M9", 3.896, 28.730],
    ["M9", 3.896, 30.730],
    ["M9", 3.896, 32.730],
    ["M9", 3.896, 34.730],
    ["M9", 3.896, 36.730],
    ["M9", 3.896, 38.730],
    ["M9", 3.896, 40.730],
    ["M9", 3.896, 66.730],
    ["M9", 3.896, 68.730],
    ["M9", 3.896, 70.730],
    ["M9", 3.896, 72.730],
    ["M9", 3.896, 74.730],
    ["M9", 3.896, 76.730],
    ["M9", 3.896, 78.730],
    ["M9", 3.896, 80.730],
    ["M9", 11.096, 26.730],
    ["M9", 11.096, 28.730],
    ["M9", 11.096, 30.730],
    ["M9", 11.096, 32.730],
    ["M9", 11.096, 34.730],
    ["M9", 11.096, 36.730],
    ["M9", 11.096, 38.730],
    ["M9", 11.096, 40.730],
    ["M9", 11.096, 66.730],
    ["M9", 11.096, 68.730],
    ["M9", 11.096, 70.730],
    ["M9", 11.096, 72.730],
    ["M9", 11.096, 74.730],
    ["M9", 11.096, 76.730],
    ["M9", 11.096, 78.730],
    ["M9", 11.096, 80.730],
    ["M9", 18.296, 26.730],
    ["M9", 18.296, 28.730],
    ["M9", 18.296, 30.730],
    ["M9", 18.296, 32.730],
    ["M9", 18.296, 34.730],
    ["M9", 18.296, 36.730],
    ["M9", 18.296, 38.730],
    ["M9", 18.296, 40.730],
    ["M9", 18.296, 66.730],
    ["M9", 18.296, 68.730],
    ["M9", 18.296, 70.730],
    ["M9", 18.296, 72.730],
    ["M9", 18.296, 74.730],
    ["M9", 18.296, 76.730],
    ["M9", 18.296, 78.730],
    ["M9", 18.296, 80.730],
    ["M9", 43.896, 26.730],
    ["M9", 43.896, 28.730],
    ["M9", 43.896, 30.730],
    ["M9", 43.896, 32.730],
    ["M9", 43.896, 34.730],
    ["M9", 43.896, 36.730],
    ["M9", 43.896, 38.730],
    ["M9", 43.896, 40.730],
    ["M9", 43.896, 66.730],
    ["M9", 43.896, 68.730],
    ["M9", 43.896, 70.730],
    ["M9", 43.896, 72.730],
    ["M9", 43.896, 74.730],
    ["M9", 43.896, 76.730],
    ["M9", 43.896, 78.730],
    ["M9", 43.896, 80.730],
    ["M9", 51.096, 26.730],
    ["M9", 51.096, 28.730],
    ["M9", 51.096, 30.730],
    ["M9", 51.096, 32.730],
    ["M9", 51.096, 34.730],
    ["M9", 51.096, 36.730],
    ["M9", 51.096, 38.730],
    ["M9", 51.096, 40.730],
    ["M9", 51.096, 66.730],
    ["M9", 51.096, 68.730],
    ["M9", 51.096, 70.730],
    ["M9", 51.096, 72.730],
    ["M9", 51.096, 74.730],
    ["M9", 51.096, 76.730],
    ["M9", 51.096, 78.730],
    ["M9", 51.096, 80.730],
    ["M9", 58.296, 26.730],
    ["M9", 58.296, 28.730],
    ["M9", 58.296, 30.730],
    ["M9", 58.296, 32.730],
    ["M9", 58.296, 34.730],
    ["M9", 58.296, 36.730],
    ["M9", 58.296, 38.730],
    ["M9", 58.296, 40.730],
    ["M9", 58.296, 66.730],
    ["M9", 58.296, 68.730],
    ["M9", 58.296, 70.730],
    ["M9", 58.296, 72.730],
    ["M9", 58.296, 74.730],
    ["M9", 58.296, 76.730],
    ["M9", 58.296, 78.730],
    ["M9", 58.296, 80.730],
    ["M9", 83.896, 26.730],
    ["M9", 83.896, 28.730],
    ["M9", 83.896, 30.730],
    ["M9", 83.896, 32.730],
    ["M9", 83.896, 34.730],
    ["M9", 83.896, 36.730],
    ["M9", 83.896, 38.730],
    ["M9", 83.896, 40.730],
    ["M9", 83.896, 66.730],
    ["M9", 83.896, 68.730],
    ["M9", 83.896, 70.730],
    ["M9", 83.896, 72.730],
    ["M9", 83.896, 74.730],
    ["M9", 83.896, 76.730],
    ["M9", 83.896, 78.730],
    ["M9", 83.896, 80.730],
    ["M9", 91.096, 26.730],
    ["M9", 91.096, 28.730],
    ["M9", 91.096, 30.730],
    ["M9", 91.096, 32.730],
    ["M9", 91.096, 34.730],
    ["M9", 91.096, 36.730],
    ["M9", 91.096, 38.730],
    ["M9", 91.096, 40.730],
    ["M9", 91.096, 66.730],
    ["M9", 91.096, 68.730],
    ["M9", 91.096, 70.730],
    ["M9", 91.096, 72.730],
    ["M9", 91.096, 74.730],
    ["M9", 91.096, 76.730],
    ["M9", 91.096, 78.730],
    ["M9", 91.096, 80.730],
    ["M9", 98.296, 26.730],
    ["M9", 98.296, 28.730],
    ["M9", 98.296, 30.730],
    ["M9", 98.296, 32.730],
    ["M9", 98.296, 34.730],
    ["M9", 98.296, 36.730],
    ["M9", 98.296, 38.730],
    ["M9", 98.296, 40.730],
    ["M9", 98.296, 66.730],
    ["M9", 98.296, 68.730],
    ["M9", 98.296, 70.730],
    ["M9", 98.296, 72.730],
    ["M9", 98.296, 74.730],
    ["M9", 98.296, 76.730],
    ["M9", 98.296, 78.730],
    ["M9", 98.296, 80.730],
    ["M9", 123.896, 26.730],
    ["M9", 123.896, 28.730],
    ["M9", 123.896, 30.730],
    ["M9", 123.896, 32.730],
    ["M9", 123.896, 34.730],
    ["M9", 123.896, 36.730],
    ["M9", 123.896, 38.730],
    ["M9", 123.896, 40.730],
    ["M9", 123.896, 66.730],
    ["M9", 123.896, 68.730],
    ["M9", 123.896, 70.730],
    ["M9", 123.896, 72.730],
    ["M9", 123.896, 74.730],
    ["M9", 123.896, 76.730],
    ["M9", 123.896, 78.730],
    ["M9", 123.896, 80.730],
    ["M9", 131.096, 26.730],
    ["M9", 131.096, 28.730],
    ["M9", 131.096, 30.730],
    ["M9", 131.096, 32.730],
    ["M9", 131.096, 34.730],
    ["M9", 131.096, 36.730],
    ["M9", 131.096, 38.730],
    ["M9", 131.096, 40.730],
    ["M9", 131.096, 66.730],
    ["M9", 131.096, 68.730],
    ["M9", 131.096, 70.730],
    ["M9", 131.096, 72.730],
    ["M9", 131.096, 74.730],
    ["M9", 131.096, 76.730],
    ["M9", 131.096, 78.730],
    ["M9", 131.096, 80.730],
    ["M9", 138.296, 26.730],
    ["M9", 138.296, 28.730],
    ["M9", 138.296, 30.730],
    ["M9", 138.296, 32.730],
    ["M9", 138.296, 34.730],
    ["M9", 138.296, 36.730],
    ["M9", 138.296, 38.730],
    ["M9", 138.296, 40.730],
    ["M9", 138.296, 66.730],
    ["M9", 138.296, 68.730],
    ["M9", 138.296, 70.730],
    ["M9", 138.296, 72.730],
    ["M9", 138.296, 74.730],
    ["M9", 138.296, 76.730],
    ["M9", 138.296, 78.730],
    ["M9", 138.296, 80.730],
    ["M9", 163.896, 26.730],
    ["M9", 163.896, 28.730],
    ["M9", 163.896, 30.730],
    ["M9", 163.896, 32.730],
    ["M9", 163.896, 34.730],
    ["M9", 163.896, 36.730],
    ["M9", 163.896, 38.730],
    ["M9", 163.896, 40.730],
    ["M9", 163.896, 66.730],
    ["M9", 163.896, 68.730],
    ["M9", 163.896, 70.730],
    ["M9", 163.896, 72.730],
    ["M9", 163.896, 74.730],
    ["M9", 163.896, 76.730],
    ["M9", 163.896, 78.730],
    ["M9", 163.896, 80.730],
    ["M9", 171.096, 26.730],
    ["M9", 171.096, 28.730],
    ["M9", 171.096, 30.730],
    ["M9", 171.096, 32.730],
    ["M9", 171.096, 34.730],
    ["M9", 171.096, 36.730],
    ["M9", 171.096, 38.730],
    ["M9", 171.096, 40.730],
    ["M9", 171.096, 66.730],
    ["M9", 171.096, 68.730],
    ["M9", 171.096, 70.730],
    ["M9", 171.096, 72.730],
    ["M9", 171.096, 74.730],
    ["M9", 171.096, 76.730],
    ["M9", 171.096, 78.730],
    ["M9", 171.096, 80.730],
    ["M9", 178.296, 26.730],
    ["M9", 178.296, 28.730],
    ["M9", 178.296, 30.730],
    ["M9", 178.296, 32.730],
    ["M9", 178.296, 34.730],
    ["M9", 178.296, 36.730],
    ["M9", 178.296, 38.730],
    ["M9", 178.296, 40.730],
    ["M9", 178.296, 66.730],
    ["M9", 178.296, 68.730],
    ["M9", 178.296, 70.730],
    ["M9", 178.296, 72.730],
    ["M9", 178.296, 74.730],
    ["M9", 178.296, 76.730],
    ["M9", 178.296, 78.730],
    ["M9", 178.296, 80.730],
    ["M9", 203.896, 26.730],
    ["M9", 203.896, 28.730],
    ["M9", 203.896, 30.730],
    ["M9", 203.896, 32.730],
    ["M9", 203.896, 34.730],
    ["M9", 203.896, 36.730],
    ["M9", 203.896, 38.730],
    ["M9", 203.896, 40.730],
    ["M9", 203.896, 66.730],
    ["M9", 203.896, 68.730],
    ["M9", 203.896, 70.730],
    ["M9", 203.896, 72.730],
    ["M9", 203.896, 74.730],
    ["M9", 203.896, 76.730],
    ["M9", 203.896, 78.730],
    ["M9", 203.896, 80.730],
    ["M9", 211.096, 26.730],
    ["M9", 211.096, 28.730],
    ["M9", 211.096, 30.730],
    ["M9", 211.096, 32.730],
    ["M9", 211.096, 34.730],
    ["M9", 211.096, 36.730],
    ["M9", 211.096, 38.730],
    ["M9", 211.096, 40.730],
    ["M9", 211.096, 66.730],
    ["M9", 211.096, 68.730],
    ["M9", 211.096, 70.730],
    ["M9", 211.096, 72.730],
    ["M9", 211.096, 74.730],
    ["M9", 211.096, 76.730],
    ["M9", 211.096, 78.730],
    ["M9", 211.096, 80.730],
    ["M9", 218.296, 26.730],
    ["M9", 218.296, 28.730],
    ["M9", 218.296, 30.730],
    ["M9", 218.296, 32.730],
    ["M9", 218.296, 34.730],
    ["M9", 218.296, 36.730],
    ["M9", 218.296, 38.730],
    ["M9", 218.296, 40.730],
    ["M9", 218.296, 66.730],
    ["M9", 218.296, 68.730],
    ["M9", 218.296, 70.730],
    ["M9", 218.296, 72.730],
    ["M9", 218.296, 74.730],
    ["M9", 218.296, 76.730],
    ["M9", 218.296, 78.730],
    ["M9", 218.296, 80.730],
    ["M9", 243.896, 26.730],
    ["M9", 243.896, 28.730],
    ["M9", 243.896, 30.730],
    ["M9", 243.896, 32.730],
    ["M9", 243.896, 34.730],
    ["M9", 243.896, 36.730],
    ["M9", 243.896, 38.730],
    ["M9", 243.896, 40.730],
    ["M9", 243.896, 66.730],
    ["M9", 243.896, 68.730],
    ["M9", 243.896, 70.730],
    ["M9", 243.896, 72.730],
    ["M9", 243.896, 74.730],
    ["M9", 243.896, 76.730],
    ["M9", 243.896, 78.730],
    ["M9", 243.896, 80.730],
    ["M9", 251.096, 26.730],
    ["M9", 251.096, 28.730],
    ["M9", 251.096, 30.730],
    ["M9", 251.096, 32.730],
    ["M9", 251.096, 34.730],
    ["M9", 251.096, 36.730],
    ["M9", 251.096, 38.730],
    ["M9", 251.096, 40.730],
    ["M9", 251.096, 66.730],
    ["M9", 251.096, 68.730],
    ["M9", 251.096, 70.730],
    ["M9", 251.096, 72.730],
    ["M9", 251.096, 74.730],
    ["M9", 251.096, 76.730],
    ["M9", 251.096, 78.730],
    ["M9", 251.096, 80.730],
    ["M9", 258.296, 26.730],
    ["M9", 258.296, 28.730],
    ["M9", 258.296, 30.730],
    ["M9", 258.296, 32.730],
    ["M9", 258.296, 34.730],
    ["M9", 258.296, 36.730],
    ["M9", 258.296, 38.730],
    ["M9", 258.296, 40.730],
    ["M9", 258.296, 66.730],
    ["M9", 258.296, 68.730],
    ["M9", 258.296, 70.730],
    ["M9", 258.296, 72.730],
    ["M9", 258.296, 74.730],
    ["M9", 258.296, 76.730],
    ["M9", 258.296, 78.730],
    ["M9", 258.296, 80.730],
    ["M9", 283.896, 26.730],
    ["M9", 283.896, 28.730],
    ["M9", 283.896, 30.730],
    ["M9", 283.896, 32.730],
    ["M9", 283.896, 34.730],
    ["M9", 283.896, 36.730],
    ["M9", 283.896, 38.730],
    ["M9", 283.896, 40.730],
    ["M9", 283.896, 66.730],
    ["M9", 283.896, 68.730],
    ["M9", 283.896, 70.730],
    ["M9", 283.896, 72.730],
    ["M9", 283.896, 74.730],
    ["M9", 283.896, 76.730],
    ["M9", 283.896, 78.730],
    ["M9", 283.896, 80.730],
    ["M9", 291.096, 26.730],
    ["M9", 291.096, 28.730],
    ["M9", 291.096, 30.730],
    ["M9", 291.096, 32.730],
    ["M9", 291.096, 34.730],
    ["M9", 291.096, 36.730],
    ["M9", 291.096, 38.730],
    ["M9", 291.096, 40.730],
    ["M9", 291.096, 66.730],
    ["M9", 291.096, 68.730],
    ["M9", 291.096, 70.730],
    ["M9", 291.096, 72.730],
    ["M9", 291.096, 74.730],
    ["M9", 291.096, 76.730],
    ["M9", 291.096, 78.730],
    ["M9", 291.096, 80.730],
    ["M9", 298.296, 26.730],
    ["M9", 298.296, 28.730],
    ["M9", 298.296, 30.730],
    ["M9", 298.296, 32.730],
    ["M9", 298.296, 34.730],
    ["M9", 298.296, 36.730],
    ["M9", 298.296, 38.730],
    ["M9", 298.296, 40.730],
    ["M9", 298.296, 66.730],
    ["M9", 298.296, 68.730],
    ["M9", 298.296, 70.730],
    ["M9", 298.296, 72.730],
    ["M9", 298.296, 74.730],
    ["M9", 298.296, 76.730],
    ["M9", 298.296, 78.730],
    ["M9", 298.296, 80.730],
    ["M9", 323.896, 26.730],
    ["M9", 323.896, 28.730],
    ["M9", 323.896, 30.730],
    ["M9", 323.896, 32.730],
    ["M9", 323.896, 34.730],
    ["M9", 323.896, 36.730],
    ["M9", 323.896, 38.730],
    ["M9", 323.896, 40.730],
    ["M9", 323.896, 66.730],
    ["M9", 323.896, 68.730],
    ["M9", 323.896, 70.730],
    ["M9", 323.896, 72.730],
    ["M9", 323.896, 74.730],
    ["M9", 323.896, 76.730],
    ["M9", 323.896, 78.730],
    ["M9", 323.896, 80.730],
    ["M9", 331.096, 26.730],
    ["M9", 331.096, 28.730],
    ["M9", 331.096, 30.730],
    ["M9", 331.096, 32.730],
    ["M9", 331.096, 34.730],
    ["M9", 331.096, 36.730],
    ["M9", 331.096, 38.730],
    ["M9", 331.096, 40.730],
    ["M9", 331.096, 66.730],
    ["M9", 331.096, 68.730],
    ["M9", 331.096, 70.730],
    ["M9", 331.096, 72.730],
    ["M9", 331.096, 74.730],
    ["M9", 331.096, 76.730],
    ["M9", 331.096, 78.730],
    ["M9", 331.096, 80.730],
    ["M9", 338.296, 26.730],
    ["M9", 338.296, 28.730],
    ["M9", 338.296, 30.730],
    ["M9", 338.296, 32.730],
    ["M9", 338.296, 34.730],
    ["M9", 338.296, 36.730],
    ["M9", 338.296, 38.730],
    ["M9", 338.296, 40.730],
    ["M9", 338.296, 66.730],
    ["M9", 338.296, 68.730],
    ["M9", 338.296, 70.730],
    ["M9", 338.296, 72.730],
    ["M9", 338.296, 74.730],
    ["M9", 338.296, 76.730],
    ["M9", 338.296, 78.730],
    ["M9", 338.296, 80.730],
    ["M9", 363.896, 26.730],
    ["M9", 363.896, 28.730],
    ["M9", 363.896, 30.730],
    ["M9", 363.896, 32.730],
    ["M9", 363.896, 34.730],
    ["M9", 363.896, 36.730],
    ["M9", 363.896, 38.730],
    ["M9", 363.896, 40.730],
    ["M9", 363.896, 66.730],
    ["M9", 363.896, 68.730],
    ["M9", 363.896, 70.730],
    ["M9", 363.896, 72.730],
    ["M9", 363.896, 74.730],
    ["M9", 363.896, 76.730],
    ["M9", 363.896, 78.730],
    ["M9", 363.896, 80.730],
    ["M9", 371.096, 26.730],
    ["M9", 371.096, 28.730],
    ["M9", 371.096, 30.730],
    ["M9", 371.096, 32.730],
    ["M9", 371.096, 34.730],
    ["M9", 371.096, 36.730],
    ["M9", 371.096, 38.730],
    ["M9", 371.096, 40.730],
    ["M9", 371.096, 66.730],
    ["M9", 371.096, 68.730],
    ["M9", 371.096, 70.730],
    ["M9", 371.096, 72.730],
    ["M9", 371.096, 74.730],
    ["M9", 371.096, 76.730],
    ["M9", 371.096, 78.730],
    ["M9", 371.096, 80.730],
    ["M9", 378.296, 26.730],
    ["M9", 378.296, 28.730],
    ["M9", 378.296, 30.730],
    ["M9", 378.296, 32.730],
    ["M9", 378.296, 34.730],
    ["M9", 378.296, 36.730],
    ["M9", 378.296, 38.730],
    ["M9", 378.296, 40.730],
    ["M9", 378.296, 66.730],
    ["M9", 378.296, 68.730],
    ["M9", 378.296, 70.730],
    ["M9", 378.296, 72.730],
    ["M9", 378.296, 74.730],
    ["M9", 378.296, 76.730],
    ["M9", 378.296, 78.730],
    ["M9", 378.296, 80.730],
    ["M9", 403.896, 26.730],
    ["M9", 403.896, 28.730],
    ["M9", 403.896, 30.730],
    ["M9", 403.896, 32.730],
    ["M9", 403.896, 34.730],
    ["M9", 403.896, 36.730],
    ["M9", 403.896, 38.730],
    ["M9", 403.896, 40.730],
    ["M9", 403.896, 66.730],
    ["M9", 403.896, 68.730],
    ["M9", 403.896, 70.730],
    ["M9", 403.896, 72.730],
    ["M9", 403.896, 74.730],
    ["M9", 403.896, 76.730],
    ["M9", 403.896, 78.730],
    ["M9", 403.896, 80.730],
    ["M9", 411.096, 26.730],
    ["M9", 411.096, 28.730],
    ["M9", 411.096, 30.730],
    ["M9", 411.096, 32.730],
    ["M9", 411.096, 34.730],
    ["M9", 411.096, 36.730],
    ["M9", 411.096, 38.730],
    ["M9", 411.096, 40.730],
    ["M9", 411.096, 66.730],
    ["M9", 411.096, 68.730],
    ["M9", 411.096, 70.730],
    ["M9", 411.096, 72.730],
    ["M9", 411.096, 74.730],
    ["M9", 411.096, 76.730],
    ["M9", 411.096, 78.730],
    ["M9", 411.096, 80.730],
    ["M9", 418.296, 26.730],
    ["M9", 418.296, 28.730],
    ["M9", 418.296, 30.730],
    ["M9", 418.296, 32.730],
    ["M9", 418.296, 34.730],
    ["M9", 418.296, 36.730],
    ["M9", 418.296, 38.730],
    ["M9", 418.296, 40.730],
    ["M9", 418.296, 66.730],
    ["M9", 418.296, 68.730],
    ["M9", 418.296, 70.730],
    ["M9", 418.296, 72.730],
    ["M9", 418.296, 74.730],
    ["M9", 418.296, 76.730],
    ["M9", 418.296, 78.730],
    ["M9", 418.296, 80.730],
    ["M9", 443.896, 26.730],
    ["M9", 443.896, 28.730],
    ["M9", 443.896, 30.730],
    ["M9", 443.896, 32.730],
    ["M9", 443.896, 34.730],
    ["M9", 443.896, 36.730],
    ["M9", 443.896, 38.730],
    ["M9", 443.896, 40.730],
    ["M9", 443.896, 66.730],
    ["M9", 443.896, 68.730],
    ["M9", 443.896, 70.730],
    ["M9", 443.896, 72.730],
    ["M9", 443.896, 74.730],
    ["M9", 443.896, 76.730],
    ["M9", 443.896, 78.730],
    ["M9", 443.896, 80.730],
    ["M9", 451.096, 26.730],
    ["M9", 451.096, 28.730],
    ["M9", 451.096, 30.730],
    ["M9", 451.096, 32.730],
    ["M9", 451.096, 34.730],
    ["M9", 451.096, 36.730],
    ["M9", 451.096, 38.730],
    ["M9", 451.096, 40.730],
    ["M9", 451.096, 66.730],
    ["M9", 451.096, 68.730],
    ["M9", 451.096, 70.730],
    ["M9", 451.096, 72.730],
    ["M9", 451.096, 74.730],
    ["M9", 451.096, 76.730],
    ["M9", 451.096, 78.730],
    ["M9", 451.096, 80.730],
    ["M9", 458.296, 26.730],
    ["M9", 458.296, 28.730],
    ["M9", 458.296, 30.730],
    ["M9", 458.296, 32.730],
    ["M9", 458.296, 34.730],
    ["M9", 458.296, 36.730],
    ["M9", 458.296, 38.730],
    ["M9", 458.296, 40.730],
    ["M9", 458.296, 66.730],
    ["M9", 458.296, 68.730],
    ["M9", 458.296, 70.730],
    ["M9", 458.296, 72.730],
    ["M9", 458.296, 74.730],
    ["M9", 458.296, 76.730],
    ["M9", 458.296, 78.730],
    ["M9", 458.296, 80.730],
    ["M9", 483.896, 26.730],
    ["M9", 483.896, 28.730],
    ["M9", 483.896, 30.730],
    ["M9", 483.896, 32.730],
    ["M9", 483.896, 34.730],
    ["M9", 483.896, 36.730],
    ["M9", 483.896, 38.730],
    ["M9", 483.896, 40.730],
    ["M9", 483.896, 66.730],
    ["M9", 483.896, 68.730],
    ["M9", 483.896, 70.730],
    ["M9", 483.896, 72.730],
    ["M9", 483.896, 74.730],
    ["M9", 483.896, 76.730],
    ["M9", 483.896, 78.730],
    ["M9", 483.896, 80.730],
    ["M9", 491.096, 26.730],
    ["M9", 491.096, 28.730],
    ["M9", 491.096, 30.730],
    ["M9", 491.096, 32.730],
    ["M9", 491.096, 34.730],
    ["M9", 491.096, 36.730],
    ["M9", 491.096, 38.730],
    ["M9", 491.096, 40.730],
    ["M9", 491.096, 66.730],
    ["M9", 491.096, 68.730],
    ["M9", 491.096, 70.730],
    ["M9", 491.096, 72.730],
    ["M9", 491.096, 74.730],
    ["M9", 491.096, 76.730],
    ["M9", 491.096, 78.730],
    ["M9", 491.096, 80.730],
    ["M9", 498.296, 26.730],
    ["M9", 498.296, 28.730],
    ["M9", 498.296, 30.730],
    ["M9", 498.296, 32.730],
    ["M9", 498.296, 34.730],
    ["M9", 498.296, 36.730],
    ["M9", 498.296, 38.730],
    ["M9", 498.296, 40.730],
    ["M9", 498.296, 66.730],
    ["M9", 498.296, 68.730],
    ["M9", 498.296, 70.730],
    ["M9", 498.296, 72.730],
    ["M9", 498.296, 74.730],
    ["M9", 498.296, 76.730],
    ["M9", 498.296, 78.730],
    ["M9", 498.296, 80.730],
    ["M9", 523.896, 26.730],
    ["M9", 523.896, 28.730],
    ["M9", 523.896, 30.730],
    ["M9", 523.896, 32.730],
    ["M9", 523.896, 34.730],
    ["M9", 523.896, 36.730],
    ["M9", 523.896, 38.730],
    ["M9", 523.896, 40.730],
    ["M9", 523.896, 66.730],
    ["M9", 523.896, 68.730],
    ["M9", 523.896, 70.730],
    ["M9", 523.896, 72.730],
    ["M9", 523.896, 74.730],
    ["M9", 523.896, 76.730],
    ["M9", 523.896, 78.730],
    ["M9", 523.896, 80.730],
]
