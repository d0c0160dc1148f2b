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
plusargs = ["+test=log_status_reads", "+test=log_status_contention", "+test=log_interval"]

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
    ["M9", 23.896, 31.590],
    ["M9", 23.896, 33.590],
    ["M9", 23.896, 35.590],
    ["M9", 23.896, 37.590],
    ["M9", 23.896, 39.590],
    ["M9", 23.896, 41.590],
    ["M9", 23.896, 43.590],
    ["M9", 23.896, 45.590],
    ["M9", 23.896, 71.590],
    ["M9", 23.896, 73.590],
    ["M9", 23.896, 75.590],
    ["M9", 23.896, 77.590],
    ["M9", 23.896, 79.590],
    ["M9", 23.896, 81.590],
    ["M9", 23.896, 83.590],
    ["M9", 23.896, 85.590],
    ["M9", 31.096, 31.590],
    ["M9", 31.096, 33.590],
    ["M9", 31.096, 35.590],
    ["M9", 31.096, 37.590],
    ["M9", 31.096, 39.590],
    ["M9", 31.096, 41.590],
    ["M9", 31.096, 43.590],
    ["M9", 31.096, 45.590],
    ["M9", 31.096, 71.590],
    ["M9", 31.096, 73.590],
    ["M9", 31.096, 75.590],
    ["M9", 31.096, 77.590],
    ["M9", 31.096, 79.590],
    ["M9", 31.096, 81.590],
    ["M9", 31.096, 83.590],
    ["M9", 31.096, 85.590],
    ["M9", 38.296, 31.590],
    ["M9", 38.296, 33.590],
    ["M9", 38.296, 35.590],
    ["M9", 38.296, 37.590],
    ["M9", 38.296, 39.590],
    ["M9", 38.296, 41.590],
    ["M9", 38.296, 43.590],
    ["M9", 38.296, 45.590],
    ["M9", 38.296, 71.590],
    ["M9", 38.296, 73.590],
    ["M9", 38.296, 75.590],
    ["M9", 38.296, 77.590],
    ["M9", 38.296, 79.590],
    ["M9", 38.296, 81.590],
    ["M9", 38.296, 83.590],
    ["M9", 38.296, 85.590],
    ["M9", 63.896, 31.590],
    ["M9", 63.896, 33.590],
    ["M9", 63.896, 35.590],
    ["M9", 63.896, 37.590],
    ["M9", 63.896, 39.590],
    ["M9", 63.896, 41.590],
    ["M9", 63.896, 43.590],
    ["M9", 63.896, 45.590],
    ["M9", 63.896, 71.590],
    ["M9", 63.896, 73.590],
    ["M9", 63.896, 75.590],
    ["M9", 63.896, 77.590],
    ["M9", 63.896, 79.590],
    ["M9", 63.896, 81.590],
    ["M9", 63.896, 83.590],
    ["M9", 63.896, 85.590],
    ["M9", 71.096, 31.590],
    ["M9", 71.096, 33.590],
    ["M9", 71.096, 35.590],
    ["M9", 71.096, 37.590],
    ["M9", 71.096, 39.590],
    ["M9", 71.096, 41.590],
    ["M9", 71.096, 43.590],
    ["M9", 71.096, 45.590],
    ["M9", 71.096, 71.590],
    ["M9", 71.096, 73.590],
    ["M9", 71.096, 75.590],
    ["M9", 71.096, 77.590],
    ["M9", 71.096, 79.590],
    ["M9", 71.096, 81.590],
    ["M9", 71.096, 83.590],
    ["M9", 71.096, 85.590],
    ["M9", 78.296, 31.590],
    ["M9", 78.296, 33.590],
    ["M9", 78.296, 35.590],
    ["M9", 78.296, 37.590],
    ["M9", 78.296, 39.590],
    ["M9", 78.296, 41.590],
    ["M9", 78.296, 43.590],
    ["M9", 78.296, 45.590],
    ["M9", 78.296, 71.590],
    ["M9", 78.296, 73.590],
    ["M9", 78.296, 75.590],
    ["M9", 78.296, 77.590],
    ["M9", 78.296, 79.590],
    ["M9", 78.296, 81.590],
    ["M9", 78.296, 83.590],
    ["M9", 78.296, 85.590],
    ["M9", 103.896, 31.590],
    ["M9", 103.896, 33.590],
    ["M9", 103.896, 35.590],
    ["M9", 103.896, 37.590],
    ["M9", 103.896, 39.590],
    ["M9", 103.896, 41.590],
    ["M9", 103.896, 43.590],
    ["M9", 103.896, 45.590],
    ["M9", 103.896, 71.590],
    ["M9", 103.896, 73.590],
    ["M9", 103.896, 75.590],
    ["M9", 103.896, 77.590],
    ["M9", 103.896, 79.590],
    ["M9", 103.896, 81.590],
    ["M9", 103.896, 83.590],
    ["M9", 103.896, 85.590],
    ["M9", 111.096, 31.590],
    ["M9", 111.096, 33.590],
    ["M9", 111.096, 35.590],
    ["M9", 111.096, 37.590],
    ["M9", 111.096, 39.590],
    ["M9", 111.096, 41.590],
    ["M9", 111.096, 43.590],
    ["M9", 111.096, 45.590],
    ["M9", 111.096, 71.590],
    ["M9", 111.096, 73.590],
    ["M9", 111.096, 75.590],
    ["M9", 111.096, 77.590],
    ["M9", 111.096, 79.590],
    ["M9", 111.096, 81.590],
    ["M9", 111.096, 83.590],
    ["M9", 111.096, 85.590],
    ["M9", 118.296, 31.590],
    ["M9", 118.296, 33.590],
    ["M9", 118.296, 35.590],
    ["M9", 118.296, 37.590],
    ["M9", 118.296, 39.590],
    ["M9", 118.296, 41.590],
    ["M9", 118.296, 43.590],
    ["M9", 118.296, 45.590],
    ["M9", 118.296, 71.590],
    ["M9", 118.296, 73.590],
    ["M9", 118.296, 75.590],
    ["M9", 118.296, 77.590],
    ["M9", 118.296, 79.590],
    ["M9", 118.296, 81.590],
    ["M9", 118.296, 83.590],
    ["M9", 118.296, 85.590],
    ["M9", 143.896, 31.590],
    ["M9", 143.896, 33.590],
    ["M9", 143.896, 35.590],
    ["M9", 143.896, 37.590],
    ["M9", 143.896, 39.590],
    ["M9", 143.896, 41.590],
    ["M9", 143.896, 43.590],
    ["M9", 143.896, 45.590],
    ["M9", 143.896, 71.590],
    ["M9", 143.896, 73.590],
    ["M9", 143.896, 75.590],
    ["M9", 143.896, 77.590],
    ["M9", 143.896, 79.590],
    ["M9", 143.896, 81.590],
    ["M9", 143.896, 83.590],
    ["M9", 143.896, 85.590],
    ["M9", 151.096, 31.590],
    ["M9", 151.096, 33.590],
    ["M9", 151.096, 35.590],
    ["M9", 151.096, 37.590],
    ["M9", 151.096, 39.590],
    ["M9", 151.096, 41.590],
    ["M9", 151.096, 43.590],
    ["M9", 151.096, 45.590],
    ["M9", 151.096, 71.590],
    ["M9", 151.096, 73.590],
    ["M9", 151.096, 75.590],
    ["M9", 151.096, 77.590],
    ["M9", 151.096, 79.590],
    ["M9", 151.096, 81.590],
    ["M9", 151.096, 83.590],
    ["M9", 151.096, 85.590],
    ["M9", 158.296, 31.590],
    ["M9", 158.296, 33.590],
    ["M9", 158.296, 35.590],
    ["M9", 158.296, 37.590],
    ["M9", 158.296, 39.590],
    ["M9", 158.296, 41.590],
    ["M9", 158.296, 43.590],
    ["M9", 158.296, 45.590],
    ["M9", 158.296, 71.590],
    ["M9", 158.296, 73.590],
    ["M9", 158.296, 75.590],
    ["M9", 158.296, 77.590],
    ["M9", 158.296, 79.590],
    ["M9", 158.296, 81.590],
    ["M9", 158.296, 83.590],
    ["M9", 158.296, 85.590],
    ["M9", 183.896, 31.590],
    ["M9", 183.896, 33.590],
    ["M9", 183.896, 35.590],
    ["M9", 183.896, 37.590],
    ["M9", 183.896, 39.590],
    ["M9", 183.896, 41.590],
    ["M9", 183.896, 43.590],
    ["M9", 183.896, 45.590],
    ["M9", 183.896, 71.590],
    ["M9", 183.896, 73.590],
    ["M9", 183.896, 75.590],
    ["M9", 183.896, 77.590],
    ["M9", 183.896, 79.590],
    ["M9", 183.896, 81.590],
    ["M9", 183.896, 83.590],
    ["M9", 183.896, 85.590],
    ["M9", 191.096, 31.590],
    ["M9", 191.096, 33.590],
    ["M9", 191.096, 35.590],
    ["M9", 191.096, 37.590],
    ["M9", 191.096, 39.590],
    ["M9", 191.096, 41.590],
    ["M9", 191.096, 43.590],
    ["M9", 191.096, 45.590],
    ["M9", 191.096, 71.590],
    ["M9", 191.096, 73.590],
    ["M9", 191.096, 75.590],
    ["M9", 191.096, 77.590],
    ["M9", 191.096, 79.590],
    ["M9", 191.096, 81.590],
    ["M9", 191.096, 83.590],
    ["M9", 191.096, 85.590],
    ["M9", 198.296, 31.590],
    ["M9", 198.296, 33.590],
    ["M9", 198.296, 35.590],
    ["M9", 198.296, 37.590],
    ["M9", 198.296, 39.590],
    ["M9", 198.296, 41.590],
    ["M9", 198.296, 43.590],
    ["M9", 198.296, 45.590],
    ["M9", 198.296, 71.590],
    ["M9", 198.296, 73.590],
    ["M9", 198.296, 75.590],
    ["M9", 198.296, 77.590],
    ["M9", 198.296, 79.590],
    ["M9", 198.296, 81.590],
    ["M9", 198.296, 83.590],
    ["M9", 198.296, 85.590],
    ["M9", 223.896, 31.590],
    ["M9", 223.896, 33.590],
    ["M9", 223.896, 35.590],
    ["M9", 223.896, 37.590],
    ["M9", 223.896, 39.590],
    ["M9", 223.896, 41.590],
    ["M9", 223.896, 43.590],
    ["M9", 223.896, 45.590],
    ["M9", 223.896, 71.590],
    ["M9", 223.896, 73.590],
    ["M9", 223.896, 75.590],
    ["M9", 223.896, 77.590],
    ["M9", 223.896, 79.590],
    ["M9", 223.896, 81.590],
    ["M9", 223.896, 83.590],
    ["M9", 223.896, 85.590],
    ["M9", 231.096, 31.590],
    ["M9", 231.096, 33.590],
    ["M9", 231.096, 35.590],
    ["M9", 231.096, 37.590],
    ["M9", 231.096, 39.590],
    ["M9", 231.096, 41.590],
    ["M9", 231.096, 43.590],
    ["M9", 231.096, 45.590],
    ["M9", 231.096, 71.590],
    ["M9", 231.096, 73.590],
    ["M9", 231.096, 75.590],
    ["M9", 231.096, 77.590],
    ["M9", 231.096, 79.590],
    ["M9", 231.096, 81.590],
    ["M9", 231.096, 83.590],
    ["M9", 231.096, 85.590],
    ["M9", 238.296, 31.590],
    ["M9", 238.296, 33.590],
    ["M9", 238.296, 35.590],
    ["M9", 238.296, 37.590],
    ["M9", 238.296, 39.590],
    ["M9", 238.296, 41.590],
    ["M9", 238.296, 43.590],
    ["M9", 238.296, 45.590],
    ["M9", 238.296, 71.590],
    ["M9", 238.296, 73.590],
    ["M9", 238.296, 75.590],
    ["M9", 238.296, 77.590],
    ["M9", 238.296, 79.590],
    ["M9", 238.296, 81.590],
    ["M9", 238.296, 83.590],
    ["M9", 238.296, 85.590],
    ["M9", 263.896, 31.590],
    ["M9", 263.896, 33.590],
    ["M9", 263.896, 35.590],
    ["M9", 263.896, 37.590],
    ["M9", 263.896, 39.590],
    ["M9", 263.896, 41.590],
    ["M9", 263.896, 43.590],
    ["M9", 263.896, 45.590],
    ["M9", 263.896, 71.590],
    ["M9", 263.896, 73.590],
    ["M9", 263.896, 75.590],
    ["M9", 263.896, 77.590],
    ["M9", 263.896, 79.590],
    ["M9", 263.896, 81.590],
    ["M9", 263.896, 83.590],
    ["M9", 263.896, 85.590],
    ["M9", 271.096, 31.590],
    ["M9", 271.096, 33.590],
    ["M9", 271.096, 35.590],
    ["M9", 271.096, 37.590],
    ["M9", 271.096, 39.590],
    ["M9", 271.096, 41.590],
    ["M9", 271.096, 43.590],
    ["M9", 271.096, 45.590],
    ["M9", 271.096, 71.590],
    ["M9", 271.096, 73.590],
    ["M9", 271.096, 75.590],
    ["M9", 271.096, 77.590],
    ["M9", 271.096, 79.590],
    ["M9", 271.096, 81.590],
    ["M9", 271.096, 83.590],
    ["M9", 271.096, 85.590],
    ["M9", 278.296, 31.590],
    ["M9", 278.296, 33.590],
    ["M9", 278.296, 35.590],
    ["M9", 278.296, 37.590],
    ["M9", 278.296, 39.590],
    ["M9", 278.296, 41.590],
    ["M9", 278.296, 43.590],
    ["M9", 278.296, 45.590],
    ["M9", 278.296, 71.590],
    ["M9", 278.296, 73.590],
    ["M9", 278.296, 75.590],
    ["M9", 278.296, 77.590],
    ["M9", 278.296, 79.590],
    ["M9", 278.296, 81.590],
    ["M9", 278.296, 83.590],
    ["M9", 278.296, 85.590],
    ["M9", 303.896, 31.590],
    ["M9", 303.896, 33.590],
    ["M9", 303.896, 35.590],
    ["M9", 303.896, 37.590],
    ["M9", 303.896, 39.590],
    ["M9", 303.896, 41.590],
    ["M9", 303.896, 43.590],
    ["M9", 303.896, 45.590],
    ["M9", 303.896, 71.590],
    ["M9", 303.896, 73.590],
    ["M9", 303.896, 75.590],
    ["M9", 303.896, 77.590],
    ["M9", 303.896, 79.590],
    ["M9", 303.896, 81.590],
    ["M9", 303.896, 83.590],
    ["M9", 303.896, 85.590],
    ["M9", 311.096, 31.590],
    ["M9", 311.096, 33.590],
    ["M9", 311.096, 35.590],
    ["M9", 311.096, 37.590],
    ["M9", 311.096, 39.590],
    ["M9", 311.096, 41.590],
    ["M9", 311.096, 43.590],
    ["M9", 311.096, 45.590],
    ["M9", 311.096, 71.590],
    ["M9", 311.096, 73.590],
    ["M9", 311.096, 75.590],
    ["M9", 311.096, 77.590],
    ["M9", 311.096, 79.590],
    ["M9", 311.096, 81.590],
    ["M9", 311.096, 83.590],
    ["M9", 311.096, 85.590],
    ["M9", 318.296, 31.590],
    ["M9", 318.296, 33.590],
    ["M9", 318.296, 35.590],
    ["M9", 318.296, 37.590],
    ["M9", 318.296, 39.590],
    ["M9", 318.296, 41.590],
    ["M9", 318.296, 43.590],
    ["M9", 318.296, 45.590],
    ["M9", 318.296, 71.590],
    ["M9", 318.296, 73.590],
    ["M9", 318.296, 75.590],
    ["M9", 318.296, 77.590],
    ["M9", 318.296, 79.590],
    ["M9", 318.296, 81.590],
    ["M9", 318.296, 83.590],
    ["M9", 318.296, 85.590],
    ["M9", 343.896, 31.590],
    ["M9", 343.896, 33.590],
    ["M9", 343.896, 35.590],
    ["M9", 343.896, 37.590],
    ["M9", 343.896, 39.590],
    ["M9", 343.896, 41.590],
    ["M9", 343.896, 43.590],
    ["M9", 343.896, 45.590],
    ["M9", 343.896, 71.590],
    ["M9", 343.896, 73.590],
    ["M9", 343.896, 75.590],
    ["M9", 343.896, 77.590],
    ["M9", 343.896, 79.590],
    ["M9", 343.896, 81.590],
    ["M9", 343.896, 83.590],
    ["M9", 343.896, 85.590],
    ["M9", 351.096, 31.590],
    ["M9", 351.096, 33.590],
    ["M9", 351.096, 35.590],
    ["M9", 351.096, 37.590],
    ["M9", 351.096, 39.590],
    ["M9", 351.096, 41.590],
    ["M9", 351.096, 43.590],
    ["M9", 351.096, 45.590],
    ["M9", 351.096, 71.590],
    ["M9", 351.096, 73.590],
    ["M9", 351.096, 75.590],
    ["M9", 351.096, 77.590],
    ["M9", 351.096, 79.590],
    ["M9", 351.096, 81.590],
    ["M9", 351.096, 83.590],
    ["M9", 351.096, 85.590],
    ["M9", 358.296, 31.590],
    ["M9", 358.296, 33.590],
    ["M9", 358.296, 35.590],
    ["M9", 358.296, 37.590],
    ["M9", 358.296, 39.590],
    ["M9", 358.296, 41.590],
    ["M9", 358.296, 43.590],
    ["M9", 358.296, 45.590],
    ["M9", 358.296, 71.590],
    ["M9", 358.296, 73.590],
    ["M9", 358.296, 75.590],
    ["M9", 358.296, 77.590],
    ["M9", 358.296, 79.590],
    ["M9", 358.296, 81.590],
    ["M9", 358.296, 83.590],
    ["M9", 358.296, 85.590],
    ["M9", 383.896, 31.590],
    ["M9", 383.896, 33.590],
    ["M9", 383.896, 35.590],
    ["M9", 383.896, 37.590],
    ["M9", 383.896, 39.590],
    ["M9", 383.896, 41.590],
    ["M9", 383.896, 43.590],
    ["M9", 383.896, 45.590],
    ["M9", 383.896, 71.590],
    ["M9", 383.896, 73.590],
    ["M9", 383.896, 75.590],
    ["M9", 383.896, 77.590],
    ["M9", 383.896, 79.590],
    ["M9", 383.896, 81.590],
    ["M9", 383.896, 83.590],
    ["M9", 383.896, 85.590],
    ["M9", 391.096, 31.590],
    ["M9", 391.096, 33.590],
    ["M9", 391.096, 35.590],
    ["M9", 391.096, 37.590],
    ["M9", 391.096, 39.590],
    ["M9", 391.096, 41.590],
    ["M9", 391.096, 43.590],
    ["M9", 391.096, 45.590],
    ["M9", 391.096, 71.590],
    ["M9", 391.096, 73.590],
    ["M9", 391.096, 75.590],
    ["M9", 391.096, 77.590],
    ["M9", 391.096, 79.590],
    ["M9", 391.096, 81.590],
    ["M9", 391.096, 83.590],
    ["M9", 391.096, 85.590],
    ["M9", 398.296, 31.590],
    ["M9", 398.296, 33.590],
    ["M9", 398.296, 35.590],
    ["M9", 398.296, 37.590],
    ["M9", 398.296, 39.590],
    ["M9", 398.296, 41.590],
    ["M9", 398.296, 43.590],
    ["M9", 398.296, 45.590],
    ["M9", 398.296, 71.590],
    ["M9", 398.296, 73.590],
    ["M9", 398.296, 75.590],
    ["M9", 398.296, 77.590],
    ["M9", 398.296, 79.590],
    ["M9", 398.296, 81.590],
    ["M9", 398.296, 83.590],
    ["M9", 398.296, 85.590],
    ["M9", 423.896, 31.590],
    ["M9", 423.896, 33.590],
    ["M9", 423.896, 35.590],
    ["M9", 423.896, 37.590],
    ["M9", 423.896, 39.590],
    ["M9", 423.896, 41.590],
    ["M9", 423.896, 43.590],
    ["M9", 423.896, 45.590],
    ["M9", 423.896, 71.590],
    ["M9", 423.896, 73.590],
    ["M9", 423.896, 75.590],
    ["M9", 423.896, 77.590],
    ["M9", 423.896, 79.590],
    ["M9", 423.896, 81.590],
    ["M9", 423.896, 83.590],
    ["M9", 423.896, 85.590],
    ["M9", 431.096, 31.590],
    ["M9", 431.096, 33.590],
    ["M9", 431.096, 35.590],
    ["M9", 431.096, 37.590],
    ["M9", 431.096, 39.590],
    ["M9", 431.096, 41.590],
    ["M9", 431.096, 43.590],
    ["M9", 431.096, 45.590],
    ["M9", 431.096, 71.590],
    ["M9", 431.096, 73.590],
    ["M9", 431.096, 75.590],
    ["M9", 431.096, 77.590],
    ["M9", 431.096, 79.590],
    ["M9", 431.096, 81.590],
    ["M9", 431.096, 83.590],
    ["M9", 431.096, 85.590],
    ["M9", 438.296, 31.590],
    ["M9", 438.296, 33.590],
    ["M9", 438.296, 35.590],
    ["M9", 438.296, 37.590],
    ["M9", 438.296, 39.590],
    ["M9", 438.296, 41.590],
    ["M9", 438.296, 43.590],
    ["M9", 438.296, 45.590],
    ["M9", 438.296, 71.590],
    ["M9", 438.296, 73.590],
    ["M9", 438.296, 75.590],
    ["M9", 438.296, 77.590],
    ["M9", 438.296, 79.590],
    ["M9", 438.296, 81.590],
    ["M9", 438.296, 83.590],
    ["M9", 438.296, 85.590],
    ["M9", 463.896, 31.590],
    ["M9", 463.896, 33.590],
    ["M9", 463.896, 35.590],
    ["M9", 463.896, 37.590],
    ["M9", 463.896, 39.590],
    ["M9", 463.896, 41.590],
    ["M9", 463.896, 43.590],
    ["M9", 463.896, 45.590],
    ["M9", 463.896, 71.590],
    ["M9", 463.896, 73.590],
    ["M9", 463.896, 75.590],
    ["M9", 463.896, 77.590],
    ["M9", 463.896, 79.590],
    ["M9", 463.896, 81.590],
    ["M9", 463.896, 83.590],
    ["M9", 463.896, 85.590],
    ["M9", 471.096, 31.590],
    ["M9", 471.096, 33.590],
    ["M9", 471.096, 35.590],
    ["M9", 471.096, 37.590],
    ["M9", 471.096, 39.590],
    ["M9", 471.096, 41.590],
    ["M9", 471.096, 43.590],
    ["M9", 471.096, 45.590],
    ["M9", 471.096, 71.590],
    ["M9", 471.096, 73.590],
    ["M9", 471.096, 75.590],
    ["M9", 471.096, 77.590],
    ["M9", 471.096, 79.590],
    ["M9", 471.096, 81.590],
    ["M9", 471.096, 83.590],
    ["M9", 471.096, 85.590],
    ["M9", 478.296, 31.590],
    ["M9", 478.296, 33.590],
    ["M9", 478.296, 35.590],
    ["M9", 478.296, 37.590],
    ["M9", 478.296, 39.590],
    ["M9", 478.296, 41.590],
    ["M9", 478.296, 43.590],
    ["M9", 478.296, 45.590],
    ["M9", 478.296, 71.590],
    ["M9", 478.296, 73.590],
    ["M9", 478.296, 75.590],
    ["M9", 478.296, 77.590],
    ["M9", 478.296, 79.590],
    ["M9", 478.296, 81.590],
    ["M9", 478.296, 83.590],
    ["M9", 478.296, 85.590],
    ["M9", 503.896, 31.590],
    ["M9", 503.896, 33.590],
    ["M9", 503.896, 35.590],
    ["M9", 503.896, 37.590],
    ["M9", 503.896, 39.590],
    ["M9", 503.896, 41.590],
    ["M9", 503.896, 43.590],
    ["M9", 503.896, 45.590],
    ["M9", 503.896, 71.590],
    ["M9", 503.896, 73.590],
    ["M9", 503.896, 75.590],
    ["M9", 503.896, 77.590],
    ["M9", 503.896, 79.590],
    ["M9", 503.896, 81.590],
    ["M9", 503.896, 83.590],
    ["M9", 503.896, 85.590],
    ["M9", 511.096, 31.590],
    ["M9", 511.096, 33.590],
    ["M9", 511.096, 35.590],
    ["M9", 511.096, 37.590],
    ["M9", 511.096, 39.590],
    ["M9", 511.096, 41.590],
    ["M9", 511.096, 43.590],
    ["M9", 511.096, 45.590],
    ["M9", 511.096, 71.590],
    ["M9", 511.096, 73.590],
    ["M9", 511.096, 75.590],
    ["M9", 511.096, 77.590],
    ["M9", 511.096, 79.590],
    ["M9", 511.096, 81.590],
    ["M9", 511.096, 83.590],
    ["M9", 511.096, 85.590],
    ["M9", 518.296, 31.590],
    ["M9", 518.296, 33.590],
    ["M9", 518.296, 35.590],
    ["M9", 518.296, 37.590],
    ["M9", 518.296, 39.590],
    ["M9", 518.296, 41.590],
    ["M9", 518.296, 43.590],
    ["M9", 518.296, 45.590],
    ["M9", 518.296, 71.590],
    ["M9", 518.296, 73.590],
    ["M9", 518.296, 75.590],
    ["M9", 518.296, 77.590],
    ["M9", 518.296, 79.590],
    ["M9", 518.296, 81.590],
    ["M9", 518.296, 83.590],
    ["M9", 518.296, 85.590],
    ["M9", 543.896, 31.590],
    ["M9", 543.896, 33.590],
    ["M9", 543.896, 35.590],
    ["M9", 543.896, 37.590],
    ["M9", 543.896, 39.590],
    ["M9", 543.896, 41.590],
    ["M9", 543.896, 43.590],
    ["M9", 543.896, 45.590],
    ["M9", 543.896, 71.590],
    ["M9", 543.896, 73.590],
    ["M9", 543.896, 75.590],
    ["M9", 543.896, 77.590],
    ["M9", 543.896, 79.590],
    ["M9", 543.896, 81.590],
    ["M9", 543.896, 83.590],
    ["M9", 543.896, 85.590],
    ["M9", 551.096, 31.590],
    ["M9", 551.096, 33.590],
    ["M9", 551.096, 35.590],
    ["M9", 551.096, 37.590],
    ["M9", 551.096, 39.590],
    ["M9", 551.096, 41.590],
    ["M9", 551.096, 43.590],
    ["M9", 551.096, 45.590],
    ["M9", 551.096, 71.590],
    ["M9", 551.096, 73.590],
    ["M9", 551.096, 75.590],
    ["M9", 551.096, 77.590],
    ["M9", 551.096, 79.590],
    ["M9", 551.096, 81.590],
    ["M9", 551.096, 83.590],
    ["M9", 551.096, 85.590],
    ["M9", 558.296, 31.590],
    ["M9", 558.296, 33.590],
    ["M9", 558.296, 35.590],
    ["M9", 558.296, 37.590],
    ["M9", 558.296, 39.590],
    ["M9", 558.296, 41.590],
    ["M9", 558.296, 43.590],
    ["M9", 558.296, 45.590],
    ["M9", 558.296, 71.590],
    ["M9", 558.296, 73.590],
    ["M9", 558.296, 75.590],
    ["M9", 558.296, 77.590],
    ["M9", 558.296, 79.590],
    ["M9", 558.296, 81.590],
    ["M9", 558.296, 83.590],
    ["M9", 558.296, 85.590],
]
sources.VSS = [
    ["M9", 3.896, 31.590],
    ["M9", 3.896, 33.590],
    ["M9", 3.896, 35.590],
    ["M9", 3.896, 37.590],
    ["M9", 3.896, 39.590],
    ["M9", 3.896, 41.590],
    ["M9", 3.896, 43.590],
    ["M9", 3.896, 45.590],
    ["M9", 3.896, 71.590],
    ["M9", 3.896, 73.590],
    ["M9", 3.896, 75.590],
    ["M9", 3.896, 77.590],
    ["M9", 3.896, 79.590],
    ["M9", 3.896, 81.590],
    ["M9", 3.896, 83.590],
    ["M9", 3.896, 85.590],
    ["M9", 11.096, 31.590],
    ["M9", 11.096, 33.590],
    ["M9", 11.096, 35.590],
    ["M9", 11.096, 37.590],
    ["M9", 11.096, 39.590],
    ["M9", 11.096, 41.590],
    ["M9", 11.096, 43.590],
    ["M9", 11.096, 45.590],
    ["M9", 11.096, 71.590],
    ["M9", 11.096, 73.590],
    ["M9", 11.096, 75.590],
    ["M9", 11.096, 77.590],
    ["M9", 11.096, 79.590],
    ["M9", 11.096, 81.590],
    ["M9", 11.096, 83.590],
    ["M9", 11.096, 85.590],
    ["M9", 18.296, 31.590],
    ["M9", 18.296, 33.590],
    ["M9", 18.296, 35.590],
    ["M9", 18.296, 37.590],
    ["M9", 18.296, 39.590],
    ["M9", 18.296, 41.590],
    ["M9", 18.296, 43.590],
    ["M9", 18.296, 45.590],
    ["M9", 18.296, 71.590],
    ["M9", 18.296, 73.590],
    ["M9", 18.296, 75.590],
    ["M9", 18.296, 77.590],
    ["M9", 18.296, 79.590],
    ["M9", 18.296, 81.590],
    ["M9", 18.296, 83.590],
    ["M9", 18.296, 85.590],
    ["M9", 43.896, 31.590],
    ["M9", 43.896, 33.590],
    ["M9", 43.896, 35.590],
    ["M9", 43.896, 37.590],
    ["M9", 43.896, 39.590],
    ["M9", 43.896, 41.590],
    ["M9", 43.896, 43.590],
    ["M9", 43.896, 45.590],
    ["M9", 43.896, 71.590],
    ["M9", 43.896, 73.590],
    ["M9", 43.896, 75.590],
    ["M9", 43.896, 77.590],
    ["M9", 43.896, 79.590],
    ["M9", 43.896, 81.590],
    ["M9", 43.896, 83.590],
    ["M9", 43.896, 85.590],
    ["M9", 51.096, 31.590],
    ["M9", 51.096, 33.590],
    ["M9", 51.096, 35.590],
    ["M9", 51.096, 37.590],
    ["M9", 51.096, 39.590],
    ["M9", 51.096, 41.590],
    ["M9", 51.096, 43.590],
    ["M9", 51.096, 45.590],
    ["M9", 51.096, 71.590],
    ["M9", 51.096, 73.590],
    ["M9", 51.096, 75.590],
    ["M9", 51.096, 77.590],
    ["M9", 51.096, 79.590],
    ["M9", 51.096, 81.590],
    ["M9", 51.096, 83.590],
    ["M9", 51.096, 85.590],
    ["M9", 58.296, 31.590],
    ["M9", 58.296, 33.590],
    ["M9", 58.296, 35.590],
    ["M9", 58.296, 37.590],
    ["M9", 58.296, 39.590],
    ["M9", 58.296, 41.590],
    ["M9", 58.296, 43.590],
    ["M9", 58.296, 45.590],
    ["M9", 58.296, 71.590],
    ["M9", 58.296, 73.590],
    ["M9", 58.296, 75.590],
    ["M9", 58.296, 77.590],
    ["M9", 58.296, 79.590],
    ["M9", 58.296, 81.590],
    ["M9", 58.296, 83.590],
    ["M9", 58.296, 85.590],
    ["M9", 83.896, 31.590],
    ["M9", 83.896, 33.590],
    ["M9", 83.896, 35.590],
    ["M9", 83.896, 37.590],
    ["M9", 83.896, 39.590],
    ["M9", 83.896, 41.590],
    ["M9", 83.896, 43.590],
    ["M9", 83.896, 45.590],
    ["M9", 83.896, 71.590],
    ["M9", 83.896, 73.590],
    ["M9", 83.896, 75.590],
    ["M9", 83.896, 77.590],
    ["M9", 83.896, 79.590],
    ["M9", 83.896, 81.590],
    ["M9", 83.896, 83.590],
    ["M9", 83.896, 85.590],
    ["M9", 91.096, 31.590],
    ["M9", 91.096, 33.590],
    ["M9", 91.096, 35.590],
    ["M9", 91.096, 37.590],
    ["M9", 91.096, 39.590],
    ["M9", 91.096, 41.590],
    ["M9", 91.096, 43.590],
    ["M9", 91.096, 45.590],
    ["M9", 91.096, 71.590],
    ["M9", 91.096, 73.590],
    ["M9", 91.096, 75.590],
    ["M9", 91.096, 77.590],
    ["M9", 91.096, 79.590],
    ["M9", 91.096, 81.590],
    ["M9", 91.096, 83.590],
    ["M9", 91.096, 85.590],
    ["M9", 98.296, 31.590],
    ["M9", 98.296, 33.590],
    ["M9", 98.296, 35.590],
    ["M9", 98.296, 37.590],
    ["M9", 98.296, 39.590],
    ["M9", 98.296, 41.590],
    ["M9", 98.296, 43.590],
    ["M9", 98.296, 45.590],
    ["M9", 98.296, 71.590],
    ["M9", 98.296, 73.590],
    ["M9", 98.296, 75.590],
    ["M9", 98.296, 77.590],
    ["M9", 98.296, 79.590],
    ["M9", 98.296, 81.590],
    ["M9", 98.296, 83.590],
    ["M9", 98.296, 85.590],
    ["M9", 123.896, 31.590],
    ["M9", 123.896, 33.590],
    ["M9", 123.896, 35.590],
    ["M9", 123.896, 37.590],
    ["M9", 123.896, 39.590],
    ["M9", 123.896, 41.590],
    ["M9", 123.896, 43.590],
    ["M9", 123.896, 45.590],
    ["M9", 123.896, 71.590],
    ["M9", 123.896, 73.590],
    ["M9", 123.896, 75.590],
    ["M9", 123.896, 77.590],
    ["M9", 123.896, 79.590],
    ["M9", 123.896, 81.590],
    ["M9", 123.896, 83.590],
    ["M9", 123.896, 85.590],
    ["M9", 131.096, 31.590],
    ["M9", 131.096, 33.590],
    ["M9", 131.096, 35.590],
    ["M9", 131.096, 37.590],
    ["M9", 131.096, 39.590],
    ["M9", 131.096, 41.590],
    ["M9", 131.096, 43.590],
    ["M9", 131.096, 45.590],
    ["M9", 131.096, 71.590],
    ["M9", 131.096, 73.590],
    ["M9", 131.096, 75.590],
    ["M9", 131.096, 77.590],
    ["M9", 131.096, 79.590],
    ["M9", 131.096, 81.590],
    ["M9", 131.096, 83.590],
    ["M9", 131.096, 85.590],
    ["M9", 138.296, 31.590],
    ["M9", 138.296, 33.590],
    ["M9", 138.296, 35.590],
    ["M9", 138.296, 37.590],
    ["M9", 138.296, 39.590],
    ["M9", 138.296, 41.590],
    ["M9", 138.296, 43.590],
    ["M9", 138.296, 45.590],
    ["M9", 138.296, 71.590],
    ["M9", 138.296, 73.590],
    ["M9", 138.296, 75.590],
    ["M9", 138.296, 77.590],
    ["M9", 138.296, 79.590],
    ["M9", 138.296, 81.590],
    ["M9", 138.296, 83.590],
    ["M9", 138.296, 85.590],
    ["M9", 163.896, 31.590],
    ["M9", 163.896, 33.590],
    ["M9", 163.896, 35.590],
    ["M9", 163.896, 37.590],
    ["M9", 163.896, 39.590],
    ["M9", 163.896, 41.590],
    ["M9", 163.896, 43.590],
    ["M9", 163.896, 45.590],
    ["M9", 163.896, 71.590],
    ["M9", 163.896, 73.590],
    ["M9", 163.896, 75.590],
    ["M9", 163.896, 77.590],
    ["M9", 163.896, 79.590],
    ["M9", 163.896, 81.590],
    ["M9", 163.896, 83.590],
    ["M9", 163.896, 85.590],
    ["M9", 171.096, 31.590],
    ["M9", 171.096, 33.590],
    ["M9", 171.096, 35.590],
    ["M9", 171.096, 37.590],
    ["M9", 171.096, 39.590],
    ["M9", 171.096, 41.590],
    ["M9", 171.096, 43.590],
    ["M9", 171.096, 45.590],
    ["M9", 171.096, 71.590],
    ["M9", 171.096, 73.590],
    ["M9", 171.096, 75.590],
    ["M9", 171.096, 77.590],
    ["M9", 171.096, 79.590],
    ["M9", 171.096, 81.590],
    ["M9", 171.096, 83.590],
    ["M9", 171.096, 85.590],
    ["M9", 178.296, 31.590],
    ["M9", 178.296, 33.590],
    ["M9", 178.296, 35.590],
    ["M9", 178.296, 37.590],
    ["M9", 178.296, 39.590],
    ["M9", 178.296, 41.590],
    ["M9", 178.296, 43.590],
    ["M9", 178.296, 45.590],
    ["M9", 178.296, 71.590],
    ["M9", 178.296, 73.590],
    ["M9", 178.296, 75.590],
    ["M9", 178.296, 77.590],
    ["M9", 178.296, 79.590],
    ["M9", 178.296, 81.590],
    ["M9", 178.296, 83.590],
    ["M9", 178.296, 85.590],
    ["M9", 203.896, 31.590],
    ["M9", 203.896, 33.590],
    ["M9", 203.896, 35.590],
    ["M9", 203.896, 37.590],
    ["M9", 203.896, 39.590],
    ["M9", 203.896, 41.590],
    ["M9", 203.896, 43.590],
    ["M9", 203.896, 45.590],
    ["M9", 203.896, 71.590],
    ["M9", 203.896, 73.590],
    ["M9", 203.896, 75.590],
    ["M9", 203.896, 77.590],
    ["M9", 203.896, 79.590],
    ["M9", 203.896, 81.590],
    ["M9", 203.896, 83.590],
    ["M9", 203.896, 85.590],
    ["M9", 211.096, 31.590],
    ["M9", 211.096, 33.590],
    ["M9", 211.096, 35.590],
    ["M9", 211.096, 37.590],
    ["M9", 211.096, 39.590],
    ["M9", 211.096, 41.590],
    ["M9", 211.096, 43.590],
    ["M9", 211.096, 45.590],
    ["M9", 211.096, 71.590],
    ["M9", 211.096, 73.590],
    ["M9", 211.096, 75.590],
    ["M9", 211.096, 77.590],
    ["M9", 211.096, 79.590],
    ["M9", 211.096, 81.590],
    ["M9", 211.096, 83.590],
    ["M9", 211.096, 85.590],
    ["M9", 218.296, 31.590],
    ["M9", 218.296, 33.590],
    ["M9", 218.296, 35.590],
    ["M9", 218.296, 37.590],
    ["M9", 218.296, 39.590],
    ["M9", 218.296, 41.590],
    ["M9", 218.296, 43.590],
    ["M9", 218.296, 45.590],
    ["M9", 218.296, 71.590],
    ["M9", 218.296, 73.590],
    ["M9", 218.296, 75.590],
    ["M9", 218.296, 77.590],
    ["M9", 218.296, 79.590],
    ["M9", 218.296, 81.590],
    ["M9", 218.296, 83.590],
    ["M9", 218.296, 85.590],
    ["M9", 243.896, 31.590],
    ["M9", 243.896, 33.590],
    ["M9", 243.896, 35.590],
    ["M9", 243.896, 37.590],
    ["M9", 243.896, 39.590],
    ["M9", 243.896, 41.590],
    ["M9", 243.896, 43.590],
    ["M9", 243.896, 45.590],
    ["M9", 243.896, 71.590],
    ["M9", 243.896, 73.590],
    ["M9", 243.896, 75.590],
    ["M9", 243.896, 77.590],
    ["M9", 243.896, 79.590],
    ["M9", 243.896, 81.590],
    ["M9", 243.896, 83.590],
    ["M9", 243.896, 85.590],
    ["M9", 251.096, 31.590],
    ["M9", 251.096, 33.590],
    ["M9", 251.096, 35.590],
    ["M9", 251.096, 37.590],
    ["M9", 251.096, 39.590],
    ["M9", 251.096, 41.590],
    ["M9", 251.096, 43.590],
    ["M9", 251.096, 45.590],
    ["M9", 251.096, 71.590],
    ["M9", 251.096, 73.590],
    ["M9", 251.096, 75.590],
    ["M9", 251.096, 77.590],
    ["M9", 251.096, 79.590],
    ["M9", 251.096, 81.590],
    ["M9", 251.096, 83.590],
    ["M9", 251.096, 85.590],
    ["M9", 258.296, 31.590],
    ["M9", 258.296, 33.590],
    ["M9", 258.296, 35.590],
    ["M9", 258.296, 37.590],
    ["M9", 258.296, 39.590],
    ["M9", 258.296, 41.590],
    ["M9", 258.296, 43.590],
    ["M9", 258.296, 45.590],
    ["M9", 258.296, 71.590],
    ["M9", 258.296, 73.590],
    ["M9", 258.296, 75.590],
    ["M9", 258.296, 77.590],
    ["M9", 258.296, 79.590],
    ["M9", 258.296, 81.590],
    ["M9", 258.296, 83.590],
    ["M9", 258.296, 85.590],
    ["M9", 283.896, 31.590],
    ["M9", 283.896, 33.590],
    ["M9", 283.896, 35.590],
    ["M9", 283.896, 37.590],
    ["M9", 283.896, 39.590],
    ["M9", 283.896, 41.590],
    ["M9", 283.896, 43.590],
    ["M9", 283.896, 45.590],
    ["M9", 283.896, 71.590],
    ["M9", 283.896, 73.590],
    ["M9", 283.896, 75.590],
    ["M9", 283.896, 77.590],
    ["M9", 283.896, 79.590],
    ["M9", 283.896, 81.590],
    ["M9", 283.896, 83.590],
    ["M9", 283.896, 85.590],
    ["M9", 291.096, 31.590],
    ["M9", 291.096, 33.590],
    ["M9", 291.096, 35.590],
    ["M9", 291.096, 37.590],
    ["M9", 291.096, 39.590],
    ["M9", 291.096, 41.590],
    ["M9", 291.096, 43.590],
    ["M9", 291.096, 45.590],
    ["M9", 291.096, 71.590],
    ["M9", 291.096, 73.590],
    ["M9", 291.096, 75.590],
    ["M9", 291.096, 77.590],
    ["M9", 291.096, 79.590],
    ["M9", 291.096, 81.590],
    ["M9", 291.096, 83.590],
    ["M9", 291.096, 85.590],
    ["M9", 298.296, 31.590],
    ["M9", 298.296, 33.590],
    ["M9", 298.296, 35.590],
    ["M9", 298.296, 37.590],
    ["M9", 298.296, 39.590],
    ["M9", 298.296, 41.590],
    ["M9", 298.296, 43.590],
    ["M9", 298.296, 45.590],
    ["M9", 298.296, 71.590],
    ["M9", 298.296, 73.590],
    ["M9", 298.296, 75.590],
    ["M9", 298.296, 77.590],
    ["M9", 298.296, 79.590],
    ["M9", 298.296, 81.590],
    ["M9", 298.296, 83.590],
    ["M9", 298.296, 85.590],
    ["M9", 323.896, 31.590],
    ["M9", 323.896, 33.590],
    ["M9", 323.896, 35.590],
    ["M9", 323.896, 37.590],
    ["M9", 323.896, 39.590],
    ["M9", 323.896, 41.590],
    ["M9", 323.896, 43.590],
    ["M9", 323.896, 45.590],
    ["M9", 323.896, 71.590],
    ["M9", 323.896, 73.590],
    ["M9", 323.896, 75.590],
    ["M9", 323.896, 77.590],
    ["M9", 323.896, 79.590],
    ["M9", 323.896, 81.590],
    ["M9", 323.896, 83.590],
    ["M9", 323.896, 85.590],
    ["M9", 331.096, 31.590],
    ["M9", 331.096, 33.590],
    ["M9", 331.096, 35.590],
    ["M9", 331.096, 37.590],
    ["M9", 331.096, 39.590],
    ["M9", 331.096, 41.590],
    ["M9", 331.096, 43.590],
    ["M9", 331.096, 45.590],
    ["M9", 331.096, 71.590],
    ["M9", 331.096, 73.590],
    ["M9", 331.096, 75.590],
    ["M9", 331.096, 77.590],
    ["M9", 331.096, 79.590],
    ["M9", 331.096, 81.590],
    ["M9", 331.096, 83.590],
    ["M9", 331.096, 85.590],
    ["M9", 338.296, 31.590],
    ["M9", 338.296, 33.590],
    ["M9", 338.296, 35.590],
    ["M9", 338.296, 37.590],
    ["M9", 338.296, 39.590],
    ["M9", 338.296, 41.590],
    ["M9", 338.296, 43.590],
    ["M9", 338.296, 45.590],
    ["M9", 338.296, 71.590],
    ["M9", 338.296, 73.590],
    ["M9", 338.296, 75.590],
    ["M9", 338.296, 77.590],
    ["M9", 338.296, 79.590],
    ["M9", 338.296, 81.590],
    ["M9", 338.296, 83.590],
    ["M9", 338.296, 85.590],
    ["M9", 363.896, 31.590],
    ["M9", 363.896, 33.590],
    ["M9", 363.896, 35.590],
    ["M9", 363.896, 37.590],
    ["M9", 363.896, 39.590],
    ["M9", 363.896, 41.590],
    ["M9", 363.896, 43.590],
    ["M9", 363.896, 45.590],
    ["M9", 363.896, 71.590],
    ["M9", 363.896, 73.590],
    ["M9", 363.896, 75.590],
    ["M9", 363.896, 77.590],
    ["M9", 363.896, 79.590],
    ["M9", 363.896, 81.590],
    ["M9", 363.896, 83.590],
    ["M9", 363.896, 85.590],
    ["M9", 371.096, 31.590],
    ["M9", 371.096, 33.590],
    ["M9", 371.096, 35.590],
    ["M9", 371.096, 37.590],
    ["M9", 371.096, 39.590],
    ["M9", 371.096, 41.590],
    ["M9", 371.096, 43.590],
    ["M9", 371.096, 45.590],
    ["M9", 371.096, 71.590],
    ["M9", 371.096, 73.590],
    ["M9", 371.096, 75.590],
    ["M9", 371.096, 77.590],
    ["M9", 371.096, 79.590],
    ["M9", 371.096, 81.590],
    ["M9", 371.096, 83.590],
    ["M9", 371.096, 85.590],
    ["M9", 378.296, 31.590],
    ["M9", 378.296, 33.590],
    ["M9", 378.296, 35.590],
    ["M9", 378.296, 37.590],
    ["M9", 378.296, 39.590],
    ["M9", 378.296, 41.590],
    ["M9", 378.296, 43.590],
    ["M9", 378.296, 45.590],
    ["M9", 378.296, 71.590],
    ["M9", 378.296, 73.590],
    ["M9", 378.296, 75.590],
    ["M9", 378.296, 77.590],
    ["M9", 378.296, 79.590],
    ["M9", 378.296, 81.590],
    ["M9", 378.296, 83.590],
    ["M9", 378.296, 85.590],
    ["M9", 403.896, 31.590],
    ["M9", 403.896, 33.590],
    ["M9", 403.896, 35.590],
    ["M9", 403.896, 37.590],
    ["M9", 403.896, 39.590],
    ["M9", 403.896, 41.590],
    ["M9", 403.896, 43.590],
    ["M9", 403.896, 45.590],
    ["M9", 403.896, 71.590],
    ["M9", 403.896, 73.590],
    ["M9", 403.896, 75.590],
    ["M9", 403.896, 77.590],
    ["M9", 403.896, 79.590],
    ["M9", 403.896, 81.590],
    ["M9", 403.896, 83.590],
    ["M9", 403.896, 85.590],
    ["M9", 411.096, 31.590],
    ["M9", 411.096, 33.590],
    ["M9", 411.096, 35.590],
    ["M9", 411.096, 37.590],
    ["M9", 411.096, 39.590],
    ["M9", 411.096, 41.590],
    ["M9", 411.096, 43.590],
    ["M9", 411.096, 45.590],
    ["M9", 411.096, 71.590],
    ["M9", 411.096, 73.590],
    ["M9", 411.096, 75.590],
    ["M9", 411.096, 77.590],
    ["M9", 411.096, 79.590],
    ["M9", 411.096, 81.590],
    ["M9", 411.096, 83.590],
    ["M9", 411.096, 85.590],
    ["M9", 418.296, 31.590],
    ["M9", 418.296, 33.590],
    ["M9", 418.296, 35.590],
    ["M9", 418.296, 37.590],
    ["M9", 418.296, 39.590],
    ["M9", 418.296, 41.590],
    ["M9", 418.296, 43.590],
    ["M9", 418.296, 45.590],
    ["M9", 418.296, 71.590],
    ["M9", 418.296, 73.590],
    ["M9", 418.296, 75.590],
    ["M9", 418.296, 77.590],
    ["M9", 418.296, 79.590],
    ["M9", 418.296, 81.590],
    ["M9", 418.296, 83.590],
    ["M9", 418.296, 85.590],
    ["M9", 443.896, 31.590],
    ["M9", 443.896, 33.590],
    ["M9", 443.896, 35.590],
    ["M9", 443.896, 37.590],
    ["M9", 443.896, 39.590],
    ["M9", 443.896, 41.590],
    ["M9", 443.896, 43.590],
    ["M9", 443.896, 45.590],
    ["M9", 443.896, 71.590],
    ["M9", 443.896, 73.590],
    ["M9", 443.896, 75.590],
    ["M9", 443.896, 77.590],
    ["M9", 443.896, 79.590],
    ["M9", 443.896, 81.590],
    ["M9", 443.896, 83.590],
    ["M9", 443.896, 85.590],
    ["M9", 451.096, 31.590],
    ["M9", 451.096, 33.590],
    ["M9", 451.096, 35.590],
    ["M9", 451.096, 37.590],
    ["M9", 451.096, 39.590],
    ["M9", 451.096, 41.590],
    ["M9", 451.096, 43.590],
    ["M9", 451.096, 45.590],
    ["M9", 451.096, 71.590],
    ["M9", 451.096, 73.590],
    ["M9", 451.096, 75.590],
    ["M9", 451.096, 77.590],
    ["M9", 451.096, 79.590],
    ["M9", 451.096, 81.590],
    ["M9", 451.096, 83.590],
    ["M9", 451.096, 85.590],
    ["M9", 458.296, 31.590],
    ["M9", 458.296, 33.590],
    ["M9", 458.296, 35.590],
    ["M9", 458.296, 37.590],
    ["M9", 458.296, 39.590],
    ["M9", 458.296, 41.590],
    ["M9", 458.296, 43.590],
    ["M9", 458.296, 45.590],
    ["M9", 458.296, 71.590],
    ["M9", 458.296, 73.590],
    ["M9", 458.296, 75.590],
    ["M9", 458.296, 77.590],
    ["M9", 458.296, 79.590],
    ["M9", 458.296, 81.590],
    ["M9", 458.296, 83.590],
    ["M9", 458.296, 85.590],
    ["M9", 483.896, 31.590],
    ["M9", 483.896, 33.590],
    ["M9", 483.896, 35.590],
    ["M9", 483.896, 37.590],
    ["M9", 483.896, 39.590],
    ["M9", 483.896, 41.590],
    ["M9", 483.896, 43.590],
    ["M9", 483.896, 45.590],
    ["M9", 483.896, 71.590],
    ["M9", 483.896, 73.590],
    ["M9", 483.896, 75.590],
    ["M9", 483.896, 77.590],
    ["M9", 483.896, 79.590],
    ["M9", 483.896, 81.590],
    ["M9", 483.896, 83.590],
    ["M9", 483.896, 85.590],
    ["M9", 491.096, 31.590],
    ["M9", 491.096, 33.590],
    ["M9", 491.096, 35.590],
    ["M9", 491.096, 37.590],
    ["M9", 491.096, 39.590],
    ["M9", 491.096, 41.590],
    ["M9", 491.096, 43.590],
    ["M9", 491.096, 45.590],
    ["M9", 491.096, 71.590],
    ["M9", 491.096, 73.590],
    ["M9", 491.096, 75.590],
    ["M9", 491.096, 77.590],
    ["M9", 491.096, 79.590],
    ["M9", 491.096, 81.590],
    ["M9", 491.096, 83.590],
    ["M9", 491.096, 85.590],
    ["M9", 498.296, 31.590],
    ["M9", 498.296, 33.590],
    ["M9", 498.296, 35.590],
    ["M9", 498.296, 37.590],
    ["M9", 498.296, 39.590],
    ["M9", 498.296, 41.590],
    ["M9", 498.296, 43.590],
    ["M9", 498.296, 45.590],
    ["M9", 498.296, 71.590],
    ["M9", 498.296, 73.590],
    ["M9", 498.296, 75.590],
    ["M9", 498.296, 77.590],
    ["M9", 498.296, 79.590],
    ["M9", 498.296, 81.590],
    ["M9", 498.296, 83.590],
    ["M9", 498.296, 85.590],
    ["M9", 523.896, 31.590],
    ["M9", 523.896, 33.590],
    ["M9", 523.896, 35.590],
    ["M9", 523.896, 37.590],
    ["M9", 523.896, 39.590],
    ["M9", 523.896, 41.590],
    ["M9", 523.896, 43.590],
    ["M9", 523.896, 45.590],
    ["M9", 523.896, 71.590],
    ["M9", 523.896, 73.590],
    ["M9", 523.896, 75.590],
    ["M9", 523.896, 77.590],
    ["M9", 523.896, 79.590],
    ["M9", 523.896, 81.590],
    ["M9", 523.896, 83.590],
    ["M9", 523.896, 85.590],
    ["M9", 531.096, 31.590],
    ["M9", 531.096, 33.590],
    ["M9", 531.096, 35.590],
    ["M9", 531.096, 37.590],
    ["M9", 531.096, 39.590],
    ["M9", 531.096, 41.590],
    ["M9", 531.096, 43.590],
    ["M9", 531.096, 45.590],
    ["M9", 531.096, 71.590],
    ["M9", 531.096, 73.590],
    ["M9", 531.096, 75.590],
    ["M9", 531.096, 77.590],
    ["M9", 531.096, 79.590],
    ["M9", 531.096, 81.590],
    ["M9", 531.096, 83.590],
    ["M9", 531.096, 85.590],
    ["M9", 538.296, 31.590],
    ["M9", 538.296, 33.590],
    ["M9", 538.296, 35.590],
    ["M9", 538.296, 37.590],
    ["M9", 538.296, 39.590],
    ["M9", 538.296, 41.590],
    ["M9", 538.296, 43.590],
    ["M9", 538.296, 45.590],
    ["M9", 538.296, 71.590],
    ["M9", 538.296, 73.590],
    ["M9", 538.296, 75.590],
    ["M9", 538.296, 77.590],
    ["M9", 538.296, 79.590],
    ["M9", 538.296, 81.590],
    ["M9", 538.296, 83.590],
    ["M9", 538.296, 85.590],
    ["M9", 563.896, 31.590],
    ["M9", 563.896, 33.590],
    ["M9", 563.896, 35.590],
    ["M9", 563.896, 37.590],
    ["M9", 563.896, 39.590],
    ["M9", 563.896, 41.590],
    ["M9", 563.896, 43.590],
    ["M9", 563.896, 45.590],
    ["M9", 563.896, 71.590],
    ["M9", 563.896, 73.590],
    ["M9", 563.896, 75.590],
    ["M9", 563.896, 77.590],
    ["M9", 563.896, 79.590],
    ["M9", 563.896, 81.590],
    ["M9", 563.896, 83.590],
    ["M9", 563.896, 85.590],
    ["M9", 571.096, 31.590],
    ["M9", 571.096, 33.590],
    ["M9", 571.096, 35.590],
    ["M9", 571.096, 37.590],
    ["M9", 571.096, 39.590],
    ["M9", 571.096, 41.590],
    ["M9", 571.096, 43.590],
    ["M9", 571.096, 45.590],
    ["M9", 571.096, 71.590],
    ["M9", 571.096, 73.590],
    ["M9", 571.096, 75.590],
    ["M9", 571.096, 77.590],
    ["M9", 571.096, 79.590],
    ["M9", 571.096, 81.590],
    ["M9", 571.096, 83.590],
    ["M9", 571.096, 85.590],
]
