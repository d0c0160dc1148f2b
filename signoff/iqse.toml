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

# Outline fixed at RTL freeze: 576.288 x 117.180 um
[[goal]]
figure = "die_area_um2"
max = 67530

# Feed points of the chip's grid on the M9 straps, written by
# scripts/feed_points.tcl from the top's floorplan
[power]
sources.VDD = [
    ["M9", 25.696, 31.590],
    ["M9", 25.696, 33.590],
    ["M9", 25.696, 35.590],
    ["M9", 25.696, 37.590],
    ["M9", 25.696, 39.590],
    ["M9", 25.696, 41.590],
    ["M9", 25.696, 43.590],
    ["M9", 25.696, 45.590],
    ["M9", 25.696, 71.590],
    ["M9", 25.696, 73.590],
    ["M9", 25.696, 75.590],
    ["M9", 25.696, 77.590],
    ["M9", 25.696, 79.590],
    ["M9", 25.696, 81.590],
    ["M9", 25.696, 83.590],
    ["M9", 25.696, 85.590],
    ["M9", 32.896, 31.590],
    ["M9", 32.896, 33.590],
    ["M9", 32.896, 35.590],
    ["M9", 32.896, 37.590],
    ["M9", 32.896, 39.590],
    ["M9", 32.896, 41.590],
    ["M9", 32.896, 43.590],
    ["M9", 32.896, 45.590],
    ["M9", 32.896, 71.590],
    ["M9", 32.896, 73.590],
    ["M9", 32.896, 75.590],
    ["M9", 32.896, 77.590],
    ["M9", 32.896, 79.590],
    ["M9", 32.896, 81.590],
    ["M9", 32.896, 83.590],
    ["M9", 32.896, 85.590],
    ["M9", 65.696, 31.590],
    ["M9", 65.696, 33.590],
    ["M9", 65.696, 35.590],
    ["M9", 65.696, 37.590],
    ["M9", 65.696, 39.590],
    ["M9", 65.696, 41.590],
    ["M9", 65.696, 43.590],
    ["M9", 65.696, 45.590],
    ["M9", 65.696, 71.590],
    ["M9", 65.696, 73.590],
    ["M9", 65.696, 75.590],
    ["M9", 65.696, 77.590],
    ["M9", 65.696, 79.590],
    ["M9", 65.696, 81.590],
    ["M9", 65.696, 83.590],
    ["M9", 65.696, 85.590],
    ["M9", 72.896, 31.590],
    ["M9", 72.896, 33.590],
    ["M9", 72.896, 35.590],
    ["M9", 72.896, 37.590],
    ["M9", 72.896, 39.590],
    ["M9", 72.896, 41.590],
    ["M9", 72.896, 43.590],
    ["M9", 72.896, 45.590],
    ["M9", 72.896, 71.590],
    ["M9", 72.896, 73.590],
    ["M9", 72.896, 75.590],
    ["M9", 72.896, 77.590],
    ["M9", 72.896, 79.590],
    ["M9", 72.896, 81.590],
    ["M9", 72.896, 83.590],
    ["M9", 72.896, 85.590],
    ["M9", 105.696, 31.590],
    ["M9", 105.696, 33.590],
    ["M9", 105.696, 35.590],
    ["M9", 105.696, 37.590],
    ["M9", 105.696, 39.590],
    ["M9", 105.696, 41.590],
    ["M9", 105.696, 43.590],
    ["M9", 105.696, 45.590],
    ["M9", 105.696, 71.590],
    ["M9", 105.696, 73.590],
    ["M9", 105.696, 75.590],
    ["M9", 105.696, 77.590],
    ["M9", 105.696, 79.590],
    ["M9", 105.696, 81.590],
    ["M9", 105.696, 83.590],
    ["M9", 105.696, 85.590],
    ["M9", 112.896, 31.590],
    ["M9", 112.896, 33.590],
    ["M9", 112.896, 35.590],
    ["M9", 112.896, 37.590],
    ["M9", 112.896, 39.590],
    ["M9", 112.896, 41.590],
    ["M9", 112.896, 43.590],
    ["M9", 112.896, 45.590],
    ["M9", 112.896, 71.590],
    ["M9", 112.896, 73.590],
    ["M9", 112.896, 75.590],
    ["M9", 112.896, 77.590],
    ["M9", 112.896, 79.590],
    ["M9", 112.896, 81.590],
    ["M9", 112.896, 83.590],
    ["M9", 112.896, 85.590],
    ["M9", 145.696, 31.590],
    ["M9", 145.696, 33.590],
    ["M9", 145.696, 35.590],
    ["M9", 145.696, 37.590],
    ["M9", 145.696, 39.590],
    ["M9", 145.696, 41.590],
    ["M9", 145.696, 43.590],
    ["M9", 145.696, 45.590],
    ["M9", 145.696, 71.590],
    ["M9", 145.696, 73.590],
    ["M9", 145.696, 75.590],
    ["M9", 145.696, 77.590],
    ["M9", 145.696, 79.590],
    ["M9", 145.696, 81.590],
    ["M9", 145.696, 83.590],
    ["M9", 145.696, 85.590],
    ["M9", 152.896, 31.590],
    ["M9", 152.896, 33.590],
    ["M9", 152.896, 35.590],
    ["M9", 152.896, 37.590],
    ["M9", 152.896, 39.590],
    ["M9", 152.896, 41.590],
    ["M9", 152.896, 43.590],
    ["M9", 152.896, 45.590],
    ["M9", 152.896, 71.590],
    ["M9", 152.896, 73.590],
    ["M9", 152.896, 75.590],
    ["M9", 152.896, 77.590],
    ["M9", 152.896, 79.590],
    ["M9", 152.896, 81.590],
    ["M9", 152.896, 83.590],
    ["M9", 152.896, 85.590],
    ["M9", 185.696, 31.590],
    ["M9", 185.696, 33.590],
    ["M9", 185.696, 35.590],
    ["M9", 185.696, 37.590],
    ["M9", 185.696, 39.590],
    ["M9", 185.696, 41.590],
    ["M9", 185.696, 43.590],
    ["M9", 185.696, 45.590],
    ["M9", 185.696, 71.590],
    ["M9", 185.696, 73.590],
    ["M9", 185.696, 75.590],
    ["M9", 185.696, 77.590],
    ["M9", 185.696, 79.590],
    ["M9", 185.696, 81.590],
    ["M9", 185.696, 83.590],
    ["M9", 185.696, 85.590],
    ["M9", 192.896, 31.590],
    ["M9", 192.896, 33.590],
    ["M9", 192.896, 35.590],
    ["M9", 192.896, 37.590],
    ["M9", 192.896, 39.590],
    ["M9", 192.896, 41.590],
    ["M9", 192.896, 43.590],
    ["M9", 192.896, 45.590],
    ["M9", 192.896, 71.590],
    ["M9", 192.896, 73.590],
    ["M9", 192.896, 75.590],
    ["M9", 192.896, 77.590],
    ["M9", 192.896, 79.590],
    ["M9", 192.896, 81.590],
    ["M9", 192.896, 83.590],
    ["M9", 192.896, 85.590],
    ["M9", 225.696, 31.590],
    ["M9", 225.696, 33.590],
    ["M9", 225.696, 35.590],
    ["M9", 225.696, 37.590],
    ["M9", 225.696, 39.590],
    ["M9", 225.696, 41.590],
    ["M9", 225.696, 43.590],
    ["M9", 225.696, 45.590],
    ["M9", 225.696, 71.590],
    ["M9", 225.696, 73.590],
    ["M9", 225.696, 75.590],
    ["M9", 225.696, 77.590],
    ["M9", 225.696, 79.590],
    ["M9", 225.696, 81.590],
    ["M9", 225.696, 83.590],
    ["M9", 225.696, 85.590],
    ["M9", 232.896, 31.590],
    ["M9", 232.896, 33.590],
    ["M9", 232.896, 35.590],
    ["M9", 232.896, 37.590],
    ["M9", 232.896, 39.590],
    ["M9", 232.896, 41.590],
    ["M9", 232.896, 43.590],
    ["M9", 232.896, 45.590],
    ["M9", 232.896, 71.590],
    ["M9", 232.896, 73.590],
    ["M9", 232.896, 75.590],
    ["M9", 232.896, 77.590],
    ["M9", 232.896, 79.590],
    ["M9", 232.896, 81.590],
    ["M9", 232.896, 83.590],
    ["M9", 232.896, 85.590],
    ["M9", 265.696, 31.590],
    ["M9", 265.696, 33.590],
    ["M9", 265.696, 35.590],
    ["M9", 265.696, 37.590],
    ["M9", 265.696, 39.590],
    ["M9", 265.696, 41.590],
    ["M9", 265.696, 43.590],
    ["M9", 265.696, 45.590],
    ["M9", 265.696, 71.590],
    ["M9", 265.696, 73.590],
    ["M9", 265.696, 75.590],
    ["M9", 265.696, 77.590],
    ["M9", 265.696, 79.590],
    ["M9", 265.696, 81.590],
    ["M9", 265.696, 83.590],
    ["M9", 265.696, 85.590],
    ["M9", 272.896, 31.590],
    ["M9", 272.896, 33.590],
    ["M9", 272.896, 35.590],
    ["M9", 272.896, 37.590],
    ["M9", 272.896, 39.590],
    ["M9", 272.896, 41.590],
    ["M9", 272.896, 43.590],
    ["M9", 272.896, 45.590],
    ["M9", 272.896, 71.590],
    ["M9", 272.896, 73.590],
    ["M9", 272.896, 75.590],
    ["M9", 272.896, 77.590],
    ["M9", 272.896, 79.590],
    ["M9", 272.896, 81.590],
    ["M9", 272.896, 83.590],
    ["M9", 272.896, 85.590],
    ["M9", 305.696, 31.590],
    ["M9", 305.696, 33.590],
    ["M9", 305.696, 35.590],
    ["M9", 305.696, 37.590],
    ["M9", 305.696, 39.590],
    ["M9", 305.696, 41.590],
    ["M9", 305.696, 43.590],
    ["M9", 305.696, 45.590],
    ["M9", 305.696, 71.590],
    ["M9", 305.696, 73.590],
    ["M9", 305.696, 75.590],
    ["M9", 305.696, 77.590],
    ["M9", 305.696, 79.590],
    ["M9", 305.696, 81.590],
    ["M9", 305.696, 83.590],
    ["M9", 305.696, 85.590],
    ["M9", 312.896, 31.590],
    ["M9", 312.896, 33.590],
    ["M9", 312.896, 35.590],
    ["M9", 312.896, 37.590],
    ["M9", 312.896, 39.590],
    ["M9", 312.896, 41.590],
    ["M9", 312.896, 43.590],
    ["M9", 312.896, 45.590],
    ["M9", 312.896, 71.590],
    ["M9", 312.896, 73.590],
    ["M9", 312.896, 75.590],
    ["M9", 312.896, 77.590],
    ["M9", 312.896, 79.590],
    ["M9", 312.896, 81.590],
    ["M9", 312.896, 83.590],
    ["M9", 312.896, 85.590],
    ["M9", 345.696, 31.590],
    ["M9", 345.696, 33.590],
    ["M9", 345.696, 35.590],
    ["M9", 345.696, 37.590],
    ["M9", 345.696, 39.590],
    ["M9", 345.696, 41.590],
    ["M9", 345.696, 43.590],
    ["M9", 345.696, 45.590],
    ["M9", 345.696, 71.590],
    ["M9", 345.696, 73.590],
    ["M9", 345.696, 75.590],
    ["M9", 345.696, 77.590],
    ["M9", 345.696, 79.590],
    ["M9", 345.696, 81.590],
    ["M9", 345.696, 83.590],
    ["M9", 345.696, 85.590],
    ["M9", 352.896, 31.590],
    ["M9", 352.896, 33.590],
    ["M9", 352.896, 35.590],
    ["M9", 352.896, 37.590],
    ["M9", 352.896, 39.590],
    ["M9", 352.896, 41.590],
    ["M9", 352.896, 43.590],
    ["M9", 352.896, 45.590],
    ["M9", 352.896, 71.590],
    ["M9", 352.896, 73.590],
    ["M9", 352.896, 75.590],
    ["M9", 352.896, 77.590],
    ["M9", 352.896, 79.590],
    ["M9", 352.896, 81.590],
    ["M9", 352.896, 83.590],
    ["M9", 352.896, 85.590],
    ["M9", 385.696, 31.590],
    ["M9", 385.696, 33.590],
    ["M9", 385.696, 35.590],
    ["M9", 385.696, 37.590],
    ["M9", 385.696, 39.590],
    ["M9", 385.696, 41.590],
    ["M9", 385.696, 43.590],
    ["M9", 385.696, 45.590],
    ["M9", 385.696, 71.590],
    ["M9", 385.696, 73.590],
    ["M9", 385.696, 75.590],
    ["M9", 385.696, 77.590],
    ["M9", 385.696, 79.590],
    ["M9", 385.696, 81.590],
    ["M9", 385.696, 83.590],
    ["M9", 385.696, 85.590],
    ["M9", 392.896, 31.590],
    ["M9", 392.896, 33.590],
    ["M9", 392.896, 35.590],
    ["M9", 392.896, 37.590],
    ["M9", 392.896, 39.590],
    ["M9", 392.896, 41.590],
    ["M9", 392.896, 43.590],
    ["M9", 392.896, 45.590],
    ["M9", 392.896, 71.590],
    ["M9", 392.896, 73.590],
    ["M9", 392.896, 75.590],
    ["M9", 392.896, 77.590],
    ["M9", 392.896, 79.590],
    ["M9", 392.896, 81.590],
    ["M9", 392.896, 83.590],
    ["M9", 392.896, 85.590],
    ["M9", 425.696, 31.590],
    ["M9", 425.696, 33.590],
    ["M9", 425.696, 35.590],
    ["M9", 425.696, 37.590],
    ["M9", 425.696, 39.590],
    ["M9", 425.696, 41.590],
    ["M9", 425.696, 43.590],
    ["M9", 425.696, 45.590],
    ["M9", 425.696, 71.590],
    ["M9", 425.696, 73.590],
    ["M9", 425.696, 75.590],
    ["M9", 425.696, 77.590],
    ["M9", 425.696, 79.590],
    ["M9", 425.696, 81.590],
    ["M9", 425.696, 83.590],
    ["M9", 425.696, 85.590],
    ["M9", 432.896, 31.590],
    ["M9", 432.896, 33.590],
    ["M9", 432.896, 35.590],
    ["M9", 432.896, 37.590],
    ["M9", 432.896, 39.590],
    ["M9", 432.896, 41.590],
    ["M9", 432.896, 43.590],
    ["M9", 432.896, 45.590],
    ["M9", 432.896, 71.590],
    ["M9", 432.896, 73.590],
    ["M9", 432.896, 75.590],
    ["M9", 432.896, 77.590],
    ["M9", 432.896, 79.590],
    ["M9", 432.896, 81.590],
    ["M9", 432.896, 83.590],
    ["M9", 432.896, 85.590],
    ["M9", 465.696, 31.590],
    ["M9", 465.696, 33.590],
    ["M9", 465.696, 35.590],
    ["M9", 465.696, 37.590],
    ["M9", 465.696, 39.590],
    ["M9", 465.696, 41.590],
    ["M9", 465.696, 43.590],
    ["M9", 465.696, 45.590],
    ["M9", 465.696, 71.590],
    ["M9", 465.696, 73.590],
    ["M9", 465.696, 75.590],
    ["M9", 465.696, 77.590],
    ["M9", 465.696, 79.590],
    ["M9", 465.696, 81.590],
    ["M9", 465.696, 83.590],
    ["M9", 465.696, 85.590],
    ["M9", 472.896, 31.590],
    ["M9", 472.896, 33.590],
    ["M9", 472.896, 35.590],
    ["M9", 472.896, 37.590],
    ["M9", 472.896, 39.590],
    ["M9", 472.896, 41.590],
    ["M9", 472.896, 43.590],
    ["M9", 472.896, 45.590],
    ["M9", 472.896, 71.590],
    ["M9", 472.896, 73.590],
    ["M9", 472.896, 75.590],
    ["M9", 472.896, 77.590],
    ["M9", 472.896, 79.590],
    ["M9", 472.896, 81.590],
    ["M9", 472.896, 83.590],
    ["M9", 472.896, 85.590],
    ["M9", 505.696, 31.590],
    ["M9", 505.696, 33.590],
    ["M9", 505.696, 35.590],
    ["M9", 505.696, 37.590],
    ["M9", 505.696, 39.590],
    ["M9", 505.696, 41.590],
    ["M9", 505.696, 43.590],
    ["M9", 505.696, 45.590],
    ["M9", 505.696, 71.590],
    ["M9", 505.696, 73.590],
    ["M9", 505.696, 75.590],
    ["M9", 505.696, 77.590],
    ["M9", 505.696, 79.590],
    ["M9", 505.696, 81.590],
    ["M9", 505.696, 83.590],
    ["M9", 505.696, 85.590],
    ["M9", 512.896, 31.590],
    ["M9", 512.896, 33.590],
    ["M9", 512.896, 35.590],
    ["M9", 512.896, 37.590],
    ["M9", 512.896, 39.590],
    ["M9", 512.896, 41.590],
    ["M9", 512.896, 43.590],
    ["M9", 512.896, 45.590],
    ["M9", 512.896, 71.590],
    ["M9", 512.896, 73.590],
    ["M9", 512.896, 75.590],
    ["M9", 512.896, 77.590],
    ["M9", 512.896, 79.590],
    ["M9", 512.896, 81.590],
    ["M9", 512.896, 83.590],
    ["M9", 512.896, 85.590],
    ["M9", 545.696, 31.590],
    ["M9", 545.696, 33.590],
    ["M9", 545.696, 35.590],
    ["M9", 545.696, 37.590],
    ["M9", 545.696, 39.590],
    ["M9", 545.696, 41.590],
    ["M9", 545.696, 43.590],
    ["M9", 545.696, 45.590],
    ["M9", 545.696, 71.590],
    ["M9", 545.696, 73.590],
    ["M9", 545.696, 75.590],
    ["M9", 545.696, 77.590],
    ["M9", 545.696, 79.590],
    ["M9", 545.696, 81.590],
    ["M9", 545.696, 83.590],
    ["M9", 545.696, 85.590],
    ["M9", 552.896, 31.590],
    ["M9", 552.896, 33.590],
    ["M9", 552.896, 35.590],
    ["M9", 552.896, 37.590],
    ["M9", 552.896, 39.590],
    ["M9", 552.896, 41.590],
    ["M9", 552.896, 43.590],
    ["M9", 552.896, 45.590],
    ["M9", 552.896, 71.590],
    ["M9", 552.896, 73.590],
    ["M9", 552.896, 75.590],
    ["M9", 552.896, 77.590],
    ["M9", 552.896, 79.590],
    ["M9", 552.896, 81.590],
    ["M9", 552.896, 83.590],
    ["M9", 552.896, 85.590],
]
sources.VSS = [
    ["M9", 5.696, 31.590],
    ["M9", 5.696, 33.590],
    ["M9", 5.696, 35.590],
    ["M9", 5.696, 37.590],
    ["M9", 5.696, 39.590],
    ["M9", 5.696, 41.590],
    ["M9", 5.696, 43.590],
    ["M9", 5.696, 45.590],
    ["M9", 5.696, 71.590],
    ["M9", 5.696, 73.590],
    ["M9", 5.696, 75.590],
    ["M9", 5.696, 77.590],
    ["M9", 5.696, 79.590],
    ["M9", 5.696, 81.590],
    ["M9", 5.696, 83.590],
    ["M9", 5.696, 85.590],
    ["M9", 12.896, 31.590],
    ["M9", 12.896, 33.590],
    ["M9", 12.896, 35.590],
    ["M9", 12.896, 37.590],
    ["M9", 12.896, 39.590],
    ["M9", 12.896, 41.590],
    ["M9", 12.896, 43.590],
    ["M9", 12.896, 45.590],
    ["M9", 12.896, 71.590],
    ["M9", 12.896, 73.590],
    ["M9", 12.896, 75.590],
    ["M9", 12.896, 77.590],
    ["M9", 12.896, 79.590],
    ["M9", 12.896, 81.590],
    ["M9", 12.896, 83.590],
    ["M9", 12.896, 85.590],
    ["M9", 45.696, 31.590],
    ["M9", 45.696, 33.590],
    ["M9", 45.696, 35.590],
    ["M9", 45.696, 37.590],
    ["M9", 45.696, 39.590],
    ["M9", 45.696, 41.590],
    ["M9", 45.696, 43.590],
    ["M9", 45.696, 45.590],
    ["M9", 45.696, 71.590],
    ["M9", 45.696, 73.590],
    ["M9", 45.696, 75.590],
    ["M9", 45.696, 77.590],
    ["M9", 45.696, 79.590],
    ["M9", 45.696, 81.590],
    ["M9", 45.696, 83.590],
    ["M9", 45.696, 85.590],
    ["M9", 52.896, 31.590],
    ["M9", 52.896, 33.590],
    ["M9", 52.896, 35.590],
    ["M9", 52.896, 37.590],
    ["M9", 52.896, 39.590],
    ["M9", 52.896, 41.590],
    ["M9", 52.896, 43.590],
    ["M9", 52.896, 45.590],
    ["M9", 52.896, 71.590],
    ["M9", 52.896, 73.590],
    ["M9", 52.896, 75.590],
    ["M9", 52.896, 77.590],
    ["M9", 52.896, 79.590],
    ["M9", 52.896, 81.590],
    ["M9", 52.896, 83.590],
    ["M9", 52.896, 85.590],
    ["M9", 85.696, 31.590],
    ["M9", 85.696, 33.590],
    ["M9", 85.696, 35.590],
    ["M9", 85.696, 37.590],
    ["M9", 85.696, 39.590],
    ["M9", 85.696, 41.590],
    ["M9", 85.696, 43.590],
    ["M9", 85.696, 45.590],
    ["M9", 85.696, 71.590],
    ["M9", 85.696, 73.590],
    ["M9", 85.696, 75.590],
    ["M9", 85.696, 77.590],
    ["M9", 85.696, 79.590],
    ["M9", 85.696, 81.590],
    ["M9", 85.696, 83.590],
    ["M9", 85.696, 85.590],
    ["M9", 92.896, 31.590],
    ["M9", 92.896, 33.590],
    ["M9", 92.896, 35.590],
    ["M9", 92.896, 37.590],
    ["M9", 92.896, 39.590],
    ["M9", 92.896, 41.590],
    ["M9", 92.896, 43.590],
    ["M9", 92.896, 45.590],
    ["M9", 92.896, 71.590],
    ["M9", 92.896, 73.590],
    ["M9", 92.896, 75.590],
    ["M9", 92.896, 77.590],
    ["M9", 92.896, 79.590],
    ["M9", 92.896, 81.590],
    ["M9", 92.896, 83.590],
    ["M9", 92.896, 85.590],
    ["M9", 125.696, 31.590],
    ["M9", 125.696, 33.590],
    ["M9", 125.696, 35.590],
    ["M9", 125.696, 37.590],
    ["M9", 125.696, 39.590],
    ["M9", 125.696, 41.590],
    ["M9", 125.696, 43.590],
    ["M9", 125.696, 45.590],
    ["M9", 125.696, 71.590],
    ["M9", 125.696, 73.590],
    ["M9", 125.696, 75.590],
    ["M9", 125.696, 77.590],
    ["M9", 125.696, 79.590],
    ["M9", 125.696, 81.590],
    ["M9", 125.696, 83.590],
    ["M9", 125.696, 85.590],
    ["M9", 132.896, 31.590],
    ["M9", 132.896, 33.590],
    ["M9", 132.896, 35.590],
    ["M9", 132.896, 37.590],
    ["M9", 132.896, 39.590],
    ["M9", 132.896, 41.590],
    ["M9", 132.896, 43.590],
    ["M9", 132.896, 45.590],
    ["M9", 132.896, 71.590],
    ["M9", 132.896, 73.590],
    ["M9", 132.896, 75.590],
    ["M9", 132.896, 77.590],
    ["M9", 132.896, 79.590],
    ["M9", 132.896, 81.590],
    ["M9", 132.896, 83.590],
    ["M9", 132.896, 85.590],
    ["M9", 165.696, 31.590],
    ["M9", 165.696, 33.590],
    ["M9", 165.696, 35.590],
    ["M9", 165.696, 37.590],
    ["M9", 165.696, 39.590],
    ["M9", 165.696, 41.590],
    ["M9", 165.696, 43.590],
    ["M9", 165.696, 45.590],
    ["M9", 165.696, 71.590],
    ["M9", 165.696, 73.590],
    ["M9", 165.696, 75.590],
    ["M9", 165.696, 77.590],
    ["M9", 165.696, 79.590],
    ["M9", 165.696, 81.590],
    ["M9", 165.696, 83.590],
    ["M9", 165.696, 85.590],
    ["M9", 172.896, 31.590],
    ["M9", 172.896, 33.590],
    ["M9", 172.896, 35.590],
    ["M9", 172.896, 37.590],
    ["M9", 172.896, 39.590],
    ["M9", 172.896, 41.590],
    ["M9", 172.896, 43.590],
    ["M9", 172.896, 45.590],
    ["M9", 172.896, 71.590],
    ["M9", 172.896, 73.590],
    ["M9", 172.896, 75.590],
    ["M9", 172.896, 77.590],
    ["M9", 172.896, 79.590],
    ["M9", 172.896, 81.590],
    ["M9", 172.896, 83.590],
    ["M9", 172.896, 85.590],
    ["M9", 205.696, 31.590],
    ["M9", 205.696, 33.590],
    ["M9", 205.696, 35.590],
    ["M9", 205.696, 37.590],
    ["M9", 205.696, 39.590],
    ["M9", 205.696, 41.590],
    ["M9", 205.696, 43.590],
    ["M9", 205.696, 45.590],
    ["M9", 205.696, 71.590],
    ["M9", 205.696, 73.590],
    ["M9", 205.696, 75.590],
    ["M9", 205.696, 77.590],
    ["M9", 205.696, 79.590],
    ["M9", 205.696, 81.590],
    ["M9", 205.696, 83.590],
    ["M9", 205.696, 85.590],
    ["M9", 212.896, 31.590],
    ["M9", 212.896, 33.590],
    ["M9", 212.896, 35.590],
    ["M9", 212.896, 37.590],
    ["M9", 212.896, 39.590],
    ["M9", 212.896, 41.590],
    ["M9", 212.896, 43.590],
    ["M9", 212.896, 45.590],
    ["M9", 212.896, 71.590],
    ["M9", 212.896, 73.590],
    ["M9", 212.896, 75.590],
    ["M9", 212.896, 77.590],
    ["M9", 212.896, 79.590],
    ["M9", 212.896, 81.590],
    ["M9", 212.896, 83.590],
    ["M9", 212.896, 85.590],
    ["M9", 245.696, 31.590],
    ["M9", 245.696, 33.590],
    ["M9", 245.696, 35.590],
    ["M9", 245.696, 37.590],
    ["M9", 245.696, 39.590],
    ["M9", 245.696, 41.590],
    ["M9", 245.696, 43.590],
    ["M9", 245.696, 45.590],
    ["M9", 245.696, 71.590],
    ["M9", 245.696, 73.590],
    ["M9", 245.696, 75.590],
    ["M9", 245.696, 77.590],
    ["M9", 245.696, 79.590],
    ["M9", 245.696, 81.590],
    ["M9", 245.696, 83.590],
    ["M9", 245.696, 85.590],
    ["M9", 252.896, 31.590],
    ["M9", 252.896, 33.590],
    ["M9", 252.896, 35.590],
    ["M9", 252.896, 37.590],
    ["M9", 252.896, 39.590],
    ["M9", 252.896, 41.590],
    ["M9", 252.896, 43.590],
    ["M9", 252.896, 45.590],
    ["M9", 252.896, 71.590],
    ["M9", 252.896, 73.590],
    ["M9", 252.896, 75.590],
    ["M9", 252.896, 77.590],
    ["M9", 252.896, 79.590],
    ["M9", 252.896, 81.590],
    ["M9", 252.896, 83.590],
    ["M9", 252.896, 85.590],
    ["M9", 285.696, 31.590],
    ["M9", 285.696, 33.590],
    ["M9", 285.696, 35.590],
    ["M9", 285.696, 37.590],
    ["M9", 285.696, 39.590],
    ["M9", 285.696, 41.590],
    ["M9", 285.696, 43.590],
    ["M9", 285.696, 45.590],
    ["M9", 285.696, 71.590],
    ["M9", 285.696, 73.590],
    ["M9", 285.696, 75.590],
    ["M9", 285.696, 77.590],
    ["M9", 285.696, 79.590],
    ["M9", 285.696, 81.590],
    ["M9", 285.696, 83.590],
    ["M9", 285.696, 85.590],
    ["M9", 292.896, 31.590],
    ["M9", 292.896, 33.590],
    ["M9", 292.896, 35.590],
    ["M9", 292.896, 37.590],
    ["M9", 292.896, 39.590],
    ["M9", 292.896, 41.590],
    ["M9", 292.896, 43.590],
    ["M9", 292.896, 45.590],
    ["M9", 292.896, 71.590],
    ["M9", 292.896, 73.590],
    ["M9", 292.896, 75.590],
    ["M9", 292.896, 77.590],
    ["M9", 292.896, 79.590],
    ["M9", 292.896, 81.590],
    ["M9", 292.896, 83.590],
    ["M9", 292.896, 85.590],
    ["M9", 325.696, 31.590],
    ["M9", 325.696, 33.590],
    ["M9", 325.696, 35.590],
    ["M9", 325.696, 37.590],
    ["M9", 325.696, 39.590],
    ["M9", 325.696, 41.590],
    ["M9", 325.696, 43.590],
    ["M9", 325.696, 45.590],
    ["M9", 325.696, 71.590],
    ["M9", 325.696, 73.590],
    ["M9", 325.696, 75.590],
    ["M9", 325.696, 77.590],
    ["M9", 325.696, 79.590],
    ["M9", 325.696, 81.590],
    ["M9", 325.696, 83.590],
    ["M9", 325.696, 85.590],
    ["M9", 332.896, 31.590],
    ["M9", 332.896, 33.590],
    ["M9", 332.896, 35.590],
    ["M9", 332.896, 37.590],
    ["M9", 332.896, 39.590],
    ["M9", 332.896, 41.590],
    ["M9", 332.896, 43.590],
    ["M9", 332.896, 45.590],
    ["M9", 332.896, 71.590],
    ["M9", 332.896, 73.590],
    ["M9", 332.896, 75.590],
    ["M9", 332.896, 77.590],
    ["M9", 332.896, 79.590],
    ["M9", 332.896, 81.590],
    ["M9", 332.896, 83.590],
    ["M9", 332.896, 85.590],
    ["M9", 365.696, 31.590],
    ["M9", 365.696, 33.590],
    ["M9", 365.696, 35.590],
    ["M9", 365.696, 37.590],
    ["M9", 365.696, 39.590],
    ["M9", 365.696, 41.590],
    ["M9", 365.696, 43.590],
    ["M9", 365.696, 45.590],
    ["M9", 365.696, 71.590],
    ["M9", 365.696, 73.590],
    ["M9", 365.696, 75.590],
    ["M9", 365.696, 77.590],
    ["M9", 365.696, 79.590],
    ["M9", 365.696, 81.590],
    ["M9", 365.696, 83.590],
    ["M9", 365.696, 85.590],
    ["M9", 372.896, 31.590],
    ["M9", 372.896, 33.590],
    ["M9", 372.896, 35.590],
    ["M9", 372.896, 37.590],
    ["M9", 372.896, 39.590],
    ["M9", 372.896, 41.590],
    ["M9", 372.896, 43.590],
    ["M9", 372.896, 45.590],
    ["M9", 372.896, 71.590],
    ["M9", 372.896, 73.590],
    ["M9", 372.896, 75.590],
    ["M9", 372.896, 77.590],
    ["M9", 372.896, 79.590],
    ["M9", 372.896, 81.590],
    ["M9", 372.896, 83.590],
    ["M9", 372.896, 85.590],
    ["M9", 405.696, 31.590],
    ["M9", 405.696, 33.590],
    ["M9", 405.696, 35.590],
    ["M9", 405.696, 37.590],
    ["M9", 405.696, 39.590],
    ["M9", 405.696, 41.590],
    ["M9", 405.696, 43.590],
    ["M9", 405.696, 45.590],
    ["M9", 405.696, 71.590],
    ["M9", 405.696, 73.590],
    ["M9", 405.696, 75.590],
    ["M9", 405.696, 77.590],
    ["M9", 405.696, 79.590],
    ["M9", 405.696, 81.590],
    ["M9", 405.696, 83.590],
    ["M9", 405.696, 85.590],
    ["M9", 412.896, 31.590],
    ["M9", 412.896, 33.590],
    ["M9", 412.896, 35.590],
    ["M9", 412.896, 37.590],
    ["M9", 412.896, 39.590],
    ["M9", 412.896, 41.590],
    ["M9", 412.896, 43.590],
    ["M9", 412.896, 45.590],
    ["M9", 412.896, 71.590],
    ["M9", 412.896, 73.590],
    ["M9", 412.896, 75.590],
    ["M9", 412.896, 77.590],
    ["M9", 412.896, 79.590],
    ["M9", 412.896, 81.590],
    ["M9", 412.896, 83.590],
    ["M9", 412.896, 85.590],
    ["M9", 445.696, 31.590],
    ["M9", 445.696, 33.590],
    ["M9", 445.696, 35.590],
    ["M9", 445.696, 37.590],
    ["M9", 445.696, 39.590],
    ["M9", 445.696, 41.590],
    ["M9", 445.696, 43.590],
    ["M9", 445.696, 45.590],
    ["M9", 445.696, 71.590],
    ["M9", 445.696, 73.590],
    ["M9", 445.696, 75.590],
    ["M9", 445.696, 77.590],
    ["M9", 445.696, 79.590],
    ["M9", 445.696, 81.590],
    ["M9", 445.696, 83.590],
    ["M9", 445.696, 85.590],
    ["M9", 452.896, 31.590],
    ["M9", 452.896, 33.590],
    ["M9", 452.896, 35.590],
    ["M9", 452.896, 37.590],
    ["M9", 452.896, 39.590],
    ["M9", 452.896, 41.590],
    ["M9", 452.896, 43.590],
    ["M9", 452.896, 45.590],
    ["M9", 452.896, 71.590],
    ["M9", 452.896, 73.590],
    ["M9", 452.896, 75.590],
    ["M9", 452.896, 77.590],
    ["M9", 452.896, 79.590],
    ["M9", 452.896, 81.590],
    ["M9", 452.896, 83.590],
    ["M9", 452.896, 85.590],
    ["M9", 485.696, 31.590],
    ["M9", 485.696, 33.590],
    ["M9", 485.696, 35.590],
    ["M9", 485.696, 37.590],
    ["M9", 485.696, 39.590],
    ["M9", 485.696, 41.590],
    ["M9", 485.696, 43.590],
    ["M9", 485.696, 45.590],
    ["M9", 485.696, 71.590],
    ["M9", 485.696, 73.590],
    ["M9", 485.696, 75.590],
    ["M9", 485.696, 77.590],
    ["M9", 485.696, 79.590],
    ["M9", 485.696, 81.590],
    ["M9", 485.696, 83.590],
    ["M9", 485.696, 85.590],
    ["M9", 492.896, 31.590],
    ["M9", 492.896, 33.590],
    ["M9", 492.896, 35.590],
    ["M9", 492.896, 37.590],
    ["M9", 492.896, 39.590],
    ["M9", 492.896, 41.590],
    ["M9", 492.896, 43.590],
    ["M9", 492.896, 45.590],
    ["M9", 492.896, 71.590],
    ["M9", 492.896, 73.590],
    ["M9", 492.896, 75.590],
    ["M9", 492.896, 77.590],
    ["M9", 492.896, 79.590],
    ["M9", 492.896, 81.590],
    ["M9", 492.896, 83.590],
    ["M9", 492.896, 85.590],
    ["M9", 525.696, 31.590],
    ["M9", 525.696, 33.590],
    ["M9", 525.696, 35.590],
    ["M9", 525.696, 37.590],
    ["M9", 525.696, 39.590],
    ["M9", 525.696, 41.590],
    ["M9", 525.696, 43.590],
    ["M9", 525.696, 45.590],
    ["M9", 525.696, 71.590],
    ["M9", 525.696, 73.590],
    ["M9", 525.696, 75.590],
    ["M9", 525.696, 77.590],
    ["M9", 525.696, 79.590],
    ["M9", 525.696, 81.590],
    ["M9", 525.696, 83.590],
    ["M9", 525.696, 85.590],
    ["M9", 532.896, 31.590],
    ["M9", 532.896, 33.590],
    ["M9", 532.896, 35.590],
    ["M9", 532.896, 37.590],
    ["M9", 532.896, 39.590],
    ["M9", 532.896, 41.590],
    ["M9", 532.896, 43.590],
    ["M9", 532.896, 45.590],
    ["M9", 532.896, 71.590],
    ["M9", 532.896, 73.590],
    ["M9", 532.896, 75.590],
    ["M9", 532.896, 77.590],
    ["M9", 532.896, 79.590],
    ["M9", 532.896, 81.590],
    ["M9", 532.896, 83.590],
    ["M9", 532.896, 85.590],
    ["M9", 565.696, 31.590],
    ["M9", 565.696, 33.590],
    ["M9", 565.696, 35.590],
    ["M9", 565.696, 37.590],
    ["M9", 565.696, 39.590],
    ["M9", 565.696, 41.590],
    ["M9", 565.696, 43.590],
    ["M9", 565.696, 45.590],
    ["M9", 565.696, 71.590],
    ["M9", 565.696, 73.590],
    ["M9", 565.696, 75.590],
    ["M9", 565.696, 77.590],
    ["M9", 565.696, 79.590],
    ["M9", 565.696, 81.590],
    ["M9", 565.696, 83.590],
    ["M9", 565.696, 85.590],
    ["M9", 572.896, 31.590],
    ["M9", 572.896, 33.590],
    ["M9", 572.896, 35.590],
    ["M9", 572.896, 37.590],
    ["M9", 572.896, 39.590],
    ["M9", 572.896, 41.590],
    ["M9", 572.896, 43.590],
    ["M9", 572.896, 45.590],
    ["M9", 572.896, 71.590],
    ["M9", 572.896, 73.590],
    ["M9", 572.896, 75.590],
    ["M9", 572.896, 77.590],
    ["M9", 572.896, 79.590],
    ["M9", 572.896, 81.590],
    ["M9", 572.896, 83.590],
    ["M9", 572.896, 85.590],
]
