include = "signoff/iqse.limits.toml"
design = "design.json"
patience = 4

# The routed partition's views. CI writes views of the placed partition
# and runs the early check with -D partition_views=build/flow/partition/views.
[vars]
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

# Outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 67529

# Feed points of the chip's grid on the M9 straps, written by
# scripts/feed_points.tcl from the top's floorplan
[power]
sources.VDD = [
    ["M9", 31.296, 38.590],
    ["M9", 31.296, 78.590],
    ["M9", 71.296, 38.590],
    ["M9", 71.296, 78.590],
    ["M9", 111.296, 38.590],
    ["M9", 111.296, 78.590],
    ["M9", 151.296, 38.590],
    ["M9", 151.296, 78.590],
    ["M9", 191.296, 38.590],
    ["M9", 191.296, 78.590],
    ["M9", 231.296, 38.590],
    ["M9", 231.296, 78.590],
    ["M9", 271.296, 38.590],
    ["M9", 271.296, 78.590],
    ["M9", 311.296, 38.590],
    ["M9", 311.296, 78.590],
    ["M9", 351.296, 38.590],
    ["M9", 351.296, 78.590],
    ["M9", 391.296, 38.590],
    ["M9", 391.296, 78.590],
    ["M9", 431.296, 38.590],
    ["M9", 431.296, 78.590],
    ["M9", 471.296, 38.590],
    ["M9", 471.296, 78.590],
    ["M9", 511.296, 38.590],
    ["M9", 511.296, 78.590],
    ["M9", 551.296, 38.590],
    ["M9", 551.296, 78.590],
]
sources.VSS = [
    ["M9", 11.296, 38.590],
    ["M9", 11.296, 78.590],
    ["M9", 51.296, 38.590],
    ["M9", 51.296, 78.590],
    ["M9", 91.296, 38.590],
    ["M9", 91.296, 78.590],
    ["M9", 131.296, 38.590],
    ["M9", 131.296, 78.590],
    ["M9", 171.296, 38.590],
    ["M9", 171.296, 78.590],
    ["M9", 211.296, 38.590],
    ["M9", 211.296, 78.590],
    ["M9", 251.296, 38.590],
    ["M9", 251.296, 78.590],
    ["M9", 291.296, 38.590],
    ["M9", 291.296, 78.590],
    ["M9", 331.296, 38.590],
    ["M9", 331.296, 78.590],
    ["M9", 371.296, 38.590],
    ["M9", 371.296, 78.590],
    ["M9", 411.296, 38.590],
    ["M9", 411.296, 78.590],
    ["M9", 451.296, 38.590],
    ["M9", 451.296, 78.590],
    ["M9", 491.296, 38.590],
    ["M9", 491.296, 78.590],
    ["M9", 531.296, 38.590],
    ["M9", 531.296, 78.590],
    ["M9", 571.296, 38.590],
    ["M9", 571.296, 78.590],
]
