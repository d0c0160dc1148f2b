include = "signoff/iqse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/top/1_synth.v"
odb = "build/flow/top/6_final.odb"
gds = "build/flow/top/6_final.gds"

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
lef = "build/flow/partition/views/iqse_partition.lef"
gds = "build/flow/partition/6_final.gds"
lib = { slow = "build/flow/partition/views/iqse_partition.SS.lib", fast = "build/flow/partition/views/iqse_partition.FF.lib", typical = "build/flow/partition/views/iqse_partition.TT.lib" }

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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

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
